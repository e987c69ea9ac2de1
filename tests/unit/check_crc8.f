// top: tb_check_crc8
// sim: verilator icarus
// plusargs: +verilator+quiet
rtl/engine/crc8_lane.sv
tb/unit/tb_check_crc8.sv
