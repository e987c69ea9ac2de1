// top: tb_host_models
// sim: verilator
// timeout: 60
tb/ft232h_model.sv
tb/sdr_sdram_model.sv
tb/tb_host_models.sv
