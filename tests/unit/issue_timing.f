// top: tb_issue_timing
// sim: verilator
rtl/gte_pkg.sv
rtl/engine/issue_pkg.sv
rtl/engine/timing_checker.sv
tb/unit/tb_issue_timing.sv
