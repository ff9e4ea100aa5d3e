# RELEASE 1.3, GATED SRAM CLOCKS
LP_NAME     := $(TOP)_lp
LP_ROOT     := $(BUILD)/$(LP_NAME)
LP_PATCH    := lp/sram_clock_gate.patch
LP_SDC      := constraints/$(TOP)_func.sdc
LP_SETTINGS := flow/config_lp.mk
