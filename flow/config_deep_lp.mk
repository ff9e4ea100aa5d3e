# Release 1.7, the deep-buffer derivative at lower power: release 1.6's settings, outline, macro columns,
# grid, slices and spare cells, with the clock tree, recovery and hold settings below. The specification's
# section "Release 1.7, power recovery" derives each figure.
include flow/config_deep.mk

# CLOCK GATES
# The register gates that release 1.7 adds, for their checks and hold counts.
export GATE_LIST            = u_input.u_flags_gate.u_icg u_decompose.u_final_gate.u_icg \
                               u_decompose.u_sign_gate.u_icg u_status_sync.u_snapshot_gate.u_icg

# CLOCK TREE
# Release 1.6's leaves were full at 30 sinks (median 27) at 0.406 flops per um2 of free rows, with a
# half-perimeter of 14.0 um at the median and 26.6 um at the 90th percentile, and a BUFx12 leaf reaches the
# 50 ps slew limit at SS with about 60 flops. Leaves of 48 sinks within 40 um took 391 tree buffers instead
# of 563 and about 0.3 mW less, but about 100 more register-to-register hold buffers, which left the layout
# over its target of 550. The tree keeps release 1.6's 30 sinks within 40 um.

# SRAM CLOCK STEP
# The hold that a macro's tap must reach also counts the paths that the macro launches into its read
# register. A tap chosen on the inputs alone put K on the tree's root, with 65 ps of input hold and 177
# hold buffers at its read register.
export SRAM_HOLD_READ       = 1
# A tap needs only 40 ps of setup at its inputs, and the setup repair after the tree makes the reserve of
# 100 ps, timing each macro's inputs with the reserve as extra setup uncertainty; the stage fails where the
# repair leaves a macro's inputs under it. With the reserve demanded of the tap, E's slow write data (an
# endomorphism operand bit at the end of a fanout chain of ten inverters) left only taps with -30 to -39 ps
# of input hold, and 230 to 400 hold buffers at E's inputs.
export SRAM_SETUP_FLOOR     = 40

# POWER RECOVERY
# After the tree's setup repair, cells on paths with slack are downsized and SLVT cells return to LVT. The
# repair aims 1 to 1.5% of the period (9 to 13 ps) past its margin at placement's wire estimates, so a
# margin of 12 ps leaves the 25 ps of setup at SS that release 1.7 keeps for the SRAM's single view. At
# 15 ps the repair took back every change on the tree of 30-sink leaves.
export POWER_RECOVERY_PERCENT = 100
export POWER_RECOVERY_MARGIN  = 12

# HOLD MARGINS ON THE GLOBAL ROUTES
# Each group is padded by the hold slack at FF that release 1.6's endpoints of the group, within 40 ps of
# the margin, lost from the global routes to the extracted routed layout (99th percentile, rounded up).
# The routed repair takes the rest.
export HOLD_MARGIN_GLOBAL_ROUTE = 0
export HOLD_MARGIN_GROUPS   = SRAM_inputs=5 SRAM_wrapper_registers=11 input_ports=11 multiplier_accumulators=3 \
                               multiplier_operand_and_digit_shift=3 other_registers=1 other_registers_output=4 \
                               other_registers_decompose=2 other_registers_sequencer=3 other_registers_regs=2 \
                               other_registers_input=1 other_registers_status_sync=1 other_registers_endomorphism=1 \
                               scan_links=4

# The routed repair pads to 14 ps by the flow's own timing: the sign-off read single endpoints behind the unit
# gates up to 7.9 ps worse than the flow on release 1.7's layouts, against 0.6 ps on 1.6's, and keeps 6 ps.
export HOLD_MARGIN_ROUTE    = 14

# SLEW AND LOAD AFTER ROUTING
# The routed repair also repairs slew and load on the extracted wires, and the final timing fails on a pin
# over its limit. A read register of K stands 119 um south of the buffer that drives it, at 356 ps of slew at
# SS against the limit of 320 ps, which the repairs on the estimates had not seen.
export ROUTE_REPAIR_DESIGN  = 1
export FINAL_ELECTRICAL_CHECK = 1
