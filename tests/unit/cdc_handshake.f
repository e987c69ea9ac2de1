// top: tb_cdc_handshake
// sim: verilator icarus
// plusargs: +verilator+quiet
rtl/cdc/cdc_sync2.sv
rtl/cdc/cdc_handshake.sv
tb/unit/tb_cdc_handshake.sv
