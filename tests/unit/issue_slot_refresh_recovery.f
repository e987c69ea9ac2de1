// top: tb_issue_slot
// sim: verilator
// plusargs: +case=refresh_recovery
rtl/gte_pkg.sv
rtl/engine/issue_pkg.sv
rtl/engine/timing_checker.sv
rtl/engine/slot_calendar.sv
rtl/engine/issue_scheduler.sv
rtl/engine/inflight_flag_select.sv
rtl/engine/inflight_table.sv
rtl/engine/late_select.sv
rtl/engine/retry_control.sv
rtl/engine/replay_buffer.sv
rtl/engine/channel_ctrl.sv
rtl/engine/issue_path.sv
tb/tb_pkg.sv
tb/gddr6_model.sv
tb/unit/tb_issue_slot.sv
