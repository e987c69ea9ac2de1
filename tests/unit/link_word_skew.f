// top: tb_link_loopback
// sim: verilator
// timeout: 400
// plusargs: +verilator+quiet +word_skew
rtl/gte_pkg.sv
rtl/link/link_pkg.sv
rtl/cdc/cdc_sync2.sv
rtl/cdc/reset_sync.sv
rtl/cdc/cdc_handshake.sv
rtl/cdc/cdc_async_fifo.sv
sim/ecp5/ODDRX2F.sv
sim/ecp5/IDDRX2F.sv
sim/ecp5/DELAYF.sv
sim/ecp5/DELAYG.sv
sim/ecp5/ECLKSYNCB.sv
sim/ecp5/CLKDIVF.sv
rtl/link/slot_timer.sv
rtl/link/tx_slot_counter.sv
rtl/link/link_tx.sv
rtl/link/link_rx_train.sv
rtl/link/link_rx_frame.sv
rtl/link/link_rx.sv
rtl/link/link_ctrl.sv
tb/unit/tb_link_asic.sv
tb/unit/tb_link_loopback.sv
