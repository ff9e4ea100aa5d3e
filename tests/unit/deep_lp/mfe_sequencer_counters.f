build/kalix_mfe_deep_lp/src/rtl/mfe_pkg.sv
build/kalix_mfe_deep_lp/src/rtl/mfe_sequencer.sv
tests/unit/deep_lp/mfe_sequencer_counters_tb.sv
