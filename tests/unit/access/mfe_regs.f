build/kalix_mfe_compact_eco/src/rtl/mfe_regs.sv
tests/unit/access/mfe_regs_tb.sv
