// top: tb_gddr6_rules
// sim: verilator
// timeout: 60
rtl/gte_pkg.sv
tb/tb_pkg.sv
tb/gddr6_model.sv
tb/tb_gddr6_rules.sv
