// top: tb_ecp5_serdes
// sim: verilator icarus
// plusargs: +verilator+quiet
sim/ecp5/ECLKSYNCB.sv
sim/ecp5/CLKDIVF.sv
sim/ecp5/ODDRX2F.sv
sim/ecp5/IDDRX2F.sv
sim/ecp5/DELAYF.sv
sim/ecp5/DELAYG.sv
tb/unit/tb_ecp5_serdes.sv
