rtl/mfe_clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
tests/unit/mfe_clock_gate_tb.sv
