# RELEASE 1.4, COMPACT DERIVATIVE
# Release 1.3's RTL and synthesized netlist, laid out again in its own folder with its own settings.
CP_NAME     := $(TOP)_compact
CP_ROOT     := $(BUILD)/$(CP_NAME)
CP_SETTINGS := flow/config_compact.mk
CP_SDC      := constraints/$(TOP)_func.sdc
