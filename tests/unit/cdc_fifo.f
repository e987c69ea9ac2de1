// top: tb_cdc_fifo
// sim: verilator icarus
// plusargs: +verilator+quiet
rtl/cdc/cdc_sync2.sv
rtl/cdc/cdc_async_fifo.sv
tb/unit/tb_cdc_fifo.sv
