build/kalix_mfe_eco/src/rtl/mfe_regs.sv
tests/unit/eco/mfe_regs_tb.sv
