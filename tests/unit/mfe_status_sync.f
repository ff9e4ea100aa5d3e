rtl/mfe_sync.sv
rtl/mfe_status_sync.sv
tests/unit/mfe_status_sync_tb.sv
