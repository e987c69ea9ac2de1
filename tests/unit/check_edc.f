// top: tb_check_edc
// sim: verilator
// plusargs: +verilator+quiet
rtl/gte_pkg.sv
rtl/engine/check_counter.sv
rtl/engine/dbi_codec.sv
rtl/engine/crc8_lane.sv
rtl/engine/edc_unit.sv
tb/unit/tb_check_edc.sv
