// top: tb_top
// sim: verilator
// plusargs: +test=reference_loss
// flags: --assert
// timeout: 900
rtl/gte_pkg.sv
rtl/engine/issue_pkg.sv
rtl/host/host_pkg.sv
rtl/link/link_pkg.sv
rtl/cdc/cdc_async_fifo.sv
rtl/cdc/cdc_handshake.sv
rtl/cdc/cdc_sync2.sv
rtl/cdc/reset_sync.sv
rtl/clock/clock_reset.sv
rtl/engine/channel_ctrl.sv
rtl/engine/channel_engine.sv
rtl/engine/check_counter.sv
rtl/engine/check_path.sv
rtl/engine/crc8_lane.sv
rtl/engine/dbi_codec.sv
rtl/engine/edc_unit.sv
rtl/engine/fail_capture.sv
rtl/engine/fail_histogram.sv
rtl/engine/inflight_flag_select.sv
rtl/engine/inflight_table.sv
rtl/engine/issue_path.sv
rtl/engine/issue_scheduler.sv
rtl/engine/pattern_thread.sv
rtl/engine/read_compare.sv
rtl/engine/replay_buffer.sv
rtl/engine/late_select.sv
rtl/engine/retry_control.sv
rtl/engine/slot_calendar.sv
rtl/engine/thread_address.sv
rtl/engine/thread_former.sv
rtl/engine/thread_queue.sv
rtl/engine/thread_sequencer.sv
rtl/engine/timing_checker.sv
rtl/host/global_regs.sv
rtl/host/host_bridge.sv
rtl/host/host_top.sv
rtl/host/reg_master.sv
rtl/link/link_ctrl.sv
rtl/link/link_rx.sv
rtl/link/link_rx_frame.sv
rtl/link/link_rx_train.sv
rtl/link/link_tx.sv
rtl/link/slot_timer.sv
rtl/link/tx_slot_counter.sv
rtl/sdram/fail_log.sv
rtl/sdram/sdram_ctrl.sv
rtl/sdram/sdram_log_engine.sv
rtl/top/gte_top.sv
sim/ecp5/CLKDIVF.sv
sim/ecp5/DCCA.sv
sim/ecp5/DELAYF.sv
sim/ecp5/DELAYG.sv
sim/ecp5/ECLKBRIDGECS.sv
sim/ecp5/ECLKSYNCB.sv
sim/ecp5/EHXPLLL.sv
sim/ecp5/IDDRX2F.sv
sim/ecp5/IFS1P3BX.sv
sim/ecp5/IFS1P3DX.sv
sim/ecp5/ODDRX1F.sv
sim/ecp5/ODDRX2F.sv
sim/ecp5/OFS1P3BX.sv
sim/ecp5/OFS1P3DX.sv
tb/tb_pkg.sv
tb/ref_model.sv
tb/gddr6_model.sv
tb/asic_model.sv
tb/sdr_sdram_model.sv
tb/ft232h_model.sv
tb/tb_top.sv
