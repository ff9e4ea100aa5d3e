rtl/mfe_sram_64x256.sv
tb/fakeram7_64x256.sv
tests/unit/mfe_sram_64x256_tb.sv
