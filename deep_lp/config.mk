# RELEASE 1.7, DEEP-BUFFER DERIVATIVE AT LOWER POWER
# Release 1.6's sources with clock gates on rarely loaded register groups, laid out in 1.6's outline.
DL_NAME      := $(TOP)_deep_lp
DL_ROOT      := $(BUILD)/$(DL_NAME)
DL_PATCH     := deep_lp/register_gates.patch
DL_SETTINGS  := flow/config_deep_lp.mk
DL_SDC       := constraints/$(TOP)_deep_func.sdc
DL_SHIFT_SDC := constraints/$(TOP)_deep_shift.sdc
DL_MACRO     := fakeram7_256x256
