// top: tb_check_dbi
// sim: verilator icarus
// plusargs: +verilator+quiet
rtl/engine/dbi_codec.sv
tb/unit/tb_check_dbi.sv
