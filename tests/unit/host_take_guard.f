// top: tb_host_log
// sim: verilator
// plusargs: +verilator+quiet +take_guard
// flags: -GRESET_HOLD_CYCLES=4096
rtl/gte_pkg.sv
rtl/host/host_pkg.sv
rtl/cdc/reset_sync.sv
rtl/cdc/cdc_sync2.sv
rtl/cdc/cdc_handshake.sv
rtl/cdc/cdc_async_fifo.sv
sim/ecp5/OFS1P3DX.sv
sim/ecp5/OFS1P3BX.sv
sim/ecp5/IFS1P3DX.sv
sim/ecp5/IFS1P3BX.sv
sim/ecp5/ODDRX1F.sv
sim/ecp5/BB.sv
rtl/host/host_bridge.sv
rtl/host/reg_master.sv
rtl/host/global_regs.sv
rtl/sdram/sdram_ctrl.sv
rtl/sdram/sdram_log_engine.sv
rtl/sdram/fail_log.sv
rtl/host/host_top.sv
tb/unit/tb_sdram_model.sv
tb/unit/tb_host_ft232h.sv
tb/unit/tb_host_log.sv
