// top: tb_issue_calendar
// sim: verilator
rtl/gte_pkg.sv
rtl/engine/issue_pkg.sv
rtl/engine/slot_calendar.sv
tb/unit/tb_issue_calendar.sv
