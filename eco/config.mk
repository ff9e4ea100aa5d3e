# ECO 1.1, COUNTER CLEAR
ECO_NAME  := $(TOP)_eco
ECO_ROOT  := $(BUILD)/$(ECO_NAME)
ECO_PATCH := eco/counter_clear.patch

# Registers whose cones are copied from the patched synthesis. The counters keep their cones, and the
# ECO script gates the clear into each of their bits.
ECO_REGISTERS     := u_regs.enable_q u_regs.hrdata_q[0] u_regs.hrdata_q[1] u_regs.ctrl_enable_q \
  u_regs.clear_pending_q u_status_sync.clear_carried_q u_status_sync.clear_sent_q
ECO_NEW_REGISTERS := u_regs.ctrl_enable_q u_regs.clear_pending_q u_status_sync.clear_carried_q \
  u_status_sync.clear_sent_q
ECO_COUNTERS      := u_sequencer\.(pairs_in_q|pairs_out_q|range_errors_q)\[[0-9]+\]

export ECO_SCAN_FLOP   = SDFHx1_ASAP7_75t_L
export ECO_PORT_BUFFER = BUFx2_ASAP7_75t_L
