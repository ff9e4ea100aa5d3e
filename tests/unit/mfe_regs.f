rtl/mfe_regs.sv
tests/unit/mfe_regs_tb.sv
