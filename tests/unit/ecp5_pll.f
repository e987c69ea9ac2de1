// top: tb_ecp5_pll
// sim: verilator icarus
// plusargs: +verilator+quiet
sim/ecp5/EHXPLLL.sv
tb/unit/tb_ecp5_pll.sv
