tb/fakeram7_256x256.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
tb/kalix_mfe_tb_pkg.sv
tb/kalix_mfe_tb.sv
