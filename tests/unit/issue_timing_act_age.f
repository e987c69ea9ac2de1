// top: tb_issue_timing_held
// sim: verilator
// plusargs: +test=act_age
rtl/gte_pkg.sv
rtl/engine/issue_pkg.sv
rtl/engine/timing_checker.sv
tb/unit/tb_issue_timing_held.sv
