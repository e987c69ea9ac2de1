// top: tb_check_path
// sim: verilator
// plusargs: +verilator+quiet
rtl/gte_pkg.sv
rtl/engine/check_counter.sv
rtl/engine/dbi_codec.sv
rtl/engine/crc8_lane.sv
rtl/engine/edc_unit.sv
rtl/engine/fail_capture.sv
rtl/engine/fail_histogram.sv
rtl/engine/read_compare.sv
rtl/engine/check_path.sv
tb/unit/tb_check_path.sv
