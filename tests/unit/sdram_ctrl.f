// top: tb_sdram_ctrl
// sim: verilator icarus
// plusargs: +verilator+quiet
sim/ecp5/OFS1P3DX.sv
sim/ecp5/OFS1P3BX.sv
sim/ecp5/IFS1P3DX.sv
sim/ecp5/IFS1P3BX.sv
sim/ecp5/ODDRX1F.sv
sim/ecp5/BB.sv
rtl/sdram/sdram_ctrl.sv
tb/unit/tb_sdram_model.sv
tb/unit/tb_sdram_ctrl.sv
