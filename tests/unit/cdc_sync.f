// top: tb_cdc_sync
// sim: verilator icarus
// plusargs: +verilator+quiet
rtl/cdc/reset_sync.sv
rtl/cdc/cdc_sync2.sv
tb/unit/tb_cdc_sync.sv
