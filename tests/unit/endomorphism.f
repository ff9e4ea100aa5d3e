rtl/mfe_pkg.sv
rtl/mfe_endomorphism_tree.sv
rtl/mfe_endomorphism.sv
tests/unit/endomorphism_tb.sv
