source [file join [file dirname [info script]] common.tcl]

# LIBRARIES BY CORNER
# Every Liberty file is read once, and each scene then names its own set. The SRAM has a single view,
# which both corners share.
proc read_corner_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
  foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] { read_liberty $lib }
}

# MODES AND SCENES
# Setup counts at the slow corner, hold at both.
proc define_scenes {} {
  set_mode func
  set_mode shift
  foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty $::env(LIB_FILES)
    define_scene ${mode}_ff -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
}

# The layout steps leave scan_en free in the shift mode. With the enable held high, the clock gates pass
# no edge in the timer, and the shift paths of the gated registers would get no hold repair. Reports of
# the finished layout read the constraints as they are written.
proc read_mode_constraints {{free_scan_enable 1}} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  if {$free_scan_enable} {
    set_mode shift
    unset_case_analysis [get_ports scan_en]
    set_mode func
  }
  source $::env(SET_RC_TCL)
}

proc read_scenes {} {
  define_scenes
  read_mode_constraints
}

proc scene_summary {label} {
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    set tns [total_negative_slack -max -scene $scene]
    puts [format "%s, %s: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $scene $setup $tns $hold]
  }
}

# MARKER REPORTS
# The router's violation reports and the congestion reports share one layout of entries.
proc marker_count {report} {
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" $line]} { incr count }
    }
    close $channel
  }
  return $count
}
