// top: tb_asic_link
// sim: verilator
// timeout: 60
rtl/gte_pkg.sv
tb/tb_pkg.sv
tb/gddr6_model.sv
tb/asic_model.sv
tb/tb_asic_link.sv
