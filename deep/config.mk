# RELEASE 1.6, DEEP-BUFFER DERIVATIVE
# Release 1.5's sources with 256 slots, synthesized and laid out afresh in an outline of its own.
DP_NAME     := $(TOP)_deep
DP_ROOT     := $(BUILD)/$(DP_NAME)
DP_PATCH    := deep/deep_buffer.patch
DP_SETTINGS := flow/config_deep.mk
DP_SDC      := constraints/$(TOP)_deep_func.sdc
DP_SHIFT_SDC := constraints/$(TOP)_deep_shift.sdc
DP_MACRO    := fakeram7_256x256
