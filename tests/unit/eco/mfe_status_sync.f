build/kalix_mfe_eco/src/rtl/mfe_sync.sv
build/kalix_mfe_eco/src/rtl/mfe_status_sync.sv
tests/unit/eco/mfe_status_sync_tb.sv
