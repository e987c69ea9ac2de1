// top: tb_ecp5_clock
// sim: verilator icarus
// plusargs: +verilator+quiet
sim/ecp5/ECLKSYNCB.sv
sim/ecp5/ECLKBRIDGECS.sv
sim/ecp5/CLKDIVF.sv
sim/ecp5/DCCA.sv
tb/unit/tb_ecp5_clock.sv
