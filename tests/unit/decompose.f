rtl/mfe_pkg.sv
rtl/mfe_decompose_tree.sv
rtl/mfe_decompose.sv
tests/unit/decompose_tb.sv
