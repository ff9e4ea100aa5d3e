rtl/mfe_pkg.sv
rtl/mfe_sync.sv
rtl/mfe_clock_gate.sv
rtl/mfe_sram_256x256.sv
rtl/mfe_status_sync.sv
rtl/mfe_regs.sv
rtl/mfe_decompose_tree.sv
rtl/mfe_decompose.sv
rtl/mfe_endomorphism_tree.sv
rtl/mfe_endomorphism.sv
rtl/mfe_input.sv
rtl/mfe_sequencer.sv
rtl/mfe_output.sv
rtl/kalix_mfe.sv
