source [file join [file dirname [info script]] scenes.tcl]

set_thread_count $::env(NUM_CORES)
set final $::env(FINAL_DIR)
set ::clock_tree_built 1
read_corner_libraries
read_def $::env(INPUT_DEF)
define_scenes

# PARASITICS
# The port budgets follow the mean clock arrival, so the constraints are read once the extracted wires
# are in place.
# The cut layers take the platform's via resistances before extraction, as the sign-off's extraction
# does; without them hold at FF read 0.7 ps better than with them.
source $::env(SET_RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/final.spef
read_spef $final/final.spef
read_mode_constraints 0
# The shift mode's constraints hold scan_en at its port, which the timer reads as closing every clock gate,
# so the file that moves the constant off the gates follows them, as in the sign-off.
read_sdc -mode shift $::env(SHIFT_GATES_SDC)

# SUMMARY
set summary [open $final/timing.txt w]
puts $summary [format "%-10s %10s %10s %12s %12s" scene "WNS ps" "TNS ps" "hold WNS ps" "hold TNS ps"]
foreach scene {func_ss func_ff shift_ss shift_ff} {
  puts $summary [format "%-10s %10.1f %10.1f %12.1f %12.1f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $summary
puts [read [open $final/timing.txt]]

# WORST PATHS
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -scene $scene -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $final/setup_$scene.txt
  report_checks -scene $scene -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $final/hold_$scene.txt
}
set scan_inputs [get_pins -hierarchical */SI]
foreach scene {shift_ss shift_ff} {
  report_checks -scene $scene -path_delay min -to $scan_inputs -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $final/hold_${scene}_scan.txt
}
report_clock_skew -digits 1 > $final/skew.txt
report_clock_skew -hold -digits 1 >> $final/skew.txt

# SLEW AND LOAD
# Where the settings ask for it, a pin over its slew or load limit in any scene fails the stage, as it
# fails the sign-off.
if {[info exists ::env(FINAL_ELECTRICAL_CHECK)] && $::env(FINAL_ELECTRICAL_CHECK) eq "1"} {
  set over 0
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    foreach check {max_slew max_capacitance} {
      report_check_types -$check -violators -scene $scene > $final/${check}_$scene.txt
      set channel [open $final/${check}_$scene.txt]
      set report [read $channel]
      close $channel
      set count [regexp -all {\(VIOLATED\)} $report]
      puts "$check, $scene: $count pins over the limit"
      if {$count} { puts $report }
      incr over $count
    }
  }
  if {$over} {
    file delete $final/timing.txt
    error "$over pins over their slew or load limit"
  }
}

# HOLD MARGIN
# The block keeps a hold margin at the fast corner after routing, for what timing at the MSM core's level
# reads worse than the block alone.
set hold_fast [expr {min([worst_slack -min -scene func_ff], [worst_slack -min -scene shift_ff])}]
puts [format "hold at FF after routing: %.1f ps, margin %s ps" $hold_fast $::env(HOLD_FINAL_MARGIN)]
if {$hold_fast < $::env(HOLD_FINAL_MARGIN)} {
  file delete $final/timing.txt
  error "hold at FF is under the margin of $::env(HOLD_FINAL_MARGIN) ps"
}
