build/kalix_mfe_deep_lp/src/rtl/mfe_pkg.sv
build/kalix_mfe_deep_lp/src/rtl/mfe_sync.sv
build/kalix_mfe_deep_lp/src/rtl/mfe_clock_gate.sv
build/kalix_mfe_deep_lp/src/rtl/mfe_sram_256x256.sv
build/kalix_mfe_deep_lp/src/rtl/mfe_status_sync.sv
build/kalix_mfe_deep_lp/src/rtl/mfe_regs.sv
build/kalix_mfe_deep_lp/src/rtl/mfe_decompose_tree.sv
build/kalix_mfe_deep_lp/src/rtl/mfe_decompose.sv
build/kalix_mfe_deep_lp/src/rtl/mfe_endomorphism_tree.sv
build/kalix_mfe_deep_lp/src/rtl/mfe_endomorphism.sv
build/kalix_mfe_deep_lp/src/rtl/mfe_input.sv
build/kalix_mfe_deep_lp/src/rtl/mfe_sequencer.sv
build/kalix_mfe_deep_lp/src/rtl/mfe_output.sv
build/kalix_mfe_deep_lp/src/rtl/kalix_mfe.sv
build/kalix_mfe_deep_lp/src/tb/cells/ICGx1_ASAP7_75t_L.sv
build/kalix_mfe_deep_lp/src/tb/fakeram7_256x256.sv
tests/unit/deep_lp/kalix_mfe_gates_tb.sv
