// top: tb_ecp5_io
// sim: verilator icarus
// plusargs: +verilator+quiet
sim/ecp5/OFS1P3DX.sv
sim/ecp5/OFS1P3BX.sv
sim/ecp5/IFS1P3DX.sv
sim/ecp5/IFS1P3BX.sv
sim/ecp5/ODDRX1F.sv
tb/unit/tb_ecp5_io.sv
