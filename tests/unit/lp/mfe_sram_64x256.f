build/kalix_mfe_lp/src/rtl/mfe_clock_gate.sv
build/kalix_mfe_lp/src/rtl/mfe_sram_64x256.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
tb/fakeram7_64x256.sv
tests/unit/lp/mfe_sram_64x256_tb.sv
