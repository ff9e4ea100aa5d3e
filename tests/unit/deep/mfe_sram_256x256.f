build/kalix_mfe_deep/src/rtl/mfe_pkg.sv
build/kalix_mfe_deep/src/rtl/mfe_clock_gate.sv
build/kalix_mfe_deep/src/rtl/mfe_sram_256x256.sv
build/kalix_mfe_deep/src/tb/cells/ICGx1_ASAP7_75t_L.sv
build/kalix_mfe_deep/src/tb/fakeram7_256x256.sv
tests/unit/deep/mfe_sram_256x256_tb.sv
