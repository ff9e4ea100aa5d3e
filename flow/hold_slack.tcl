source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] hold_table.tcl]

set_thread_count $::env(NUM_CORES)
set out $::env(RESULTS_DIR)
set label $::env(HOLD_LABEL)
set table $out/hold_slack_$label.csv
set ::clock_tree_built 1
file mkdir $out
file delete $table

# LAYOUT
if {[info exists ::env(INPUT_DB)] && $::env(INPUT_DB) ne ""} {
  foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] { read_liberty $lib }
  read_db $::env(INPUT_DB)
} else {
  read_corner_libraries
  read_def $::env(INPUT_DEF)
}
define_scenes

# PARASITICS
# Each layout is timed as the stage that repairs it timed it. Extracted wires are read before the
# constraints, since the port budgets follow the mean clock arrival. An estimate needs the layer values
# that come with the constraints, so it follows them. A database read from disk brings its global routes
# along, and the estimate prices them.
# The placement estimate prices clock nets by the routing layers, so they are set as in the layout
# stages. Without them both clocks of an output-stage path of release 1.6 read 22 and 27 ps later than
# in the tree stage, and hold at FF 7.8 ps worse.
if {[info exists ::env(INPUT_SPEF)] && $::env(INPUT_SPEF) ne ""} {
  read_spef $::env(INPUT_SPEF)
  read_mode_constraints
} else {
  read_mode_constraints
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if {[info exists ::env(CTS_WIRE_LAYER)] && $::env(CTS_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  }
  estimate_parasitics -$::env(HOLD_ESTIMATE)
}
scene_summary $label

# HOLD ENDPOINTS UNDER 80 PS
set counts [hold_endpoint_table $table 80]
foreach scene {func_ss func_ff shift_ss shift_ff} {
  set lines 0
  dict for {key count} $counts {
    if {$key ne "worst" && [lindex $key 1] eq $scene} { incr lines $count }
  }
  puts [format "%s, %s: %d hold endpoints under 80 ps" $label $scene $lines]
  if {$lines == 0} {
    file delete $table
    error "no hold endpoint under 80 ps in $scene, so nothing can be compared"
  }
}

# PATHS IN FULL
# An optional list names one start and end pin a line, and each pair is reported with both clock paths
# expanded in every scene that HOLD_PATH_SCENES names.
if {[info exists ::env(HOLD_PATHS)] && $::env(HOLD_PATHS) ne ""} {
  set report $out/hold_paths_$label.txt
  file delete $report
  set channel [open $::env(HOLD_PATHS)]
  set pairs [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  foreach pair $pairs {
    lassign $pair from to
    foreach scene $::env(HOLD_PATH_SCENES) {
      set paths [find_timing_paths -path_delay min -scene $scene -from [get_pins $from] -to [get_pins $to]]
      if {[llength $paths] == 0} {
        file delete $report
        error "no hold path from $from to $to in $scene"
      }
      report_checks -path_delay min -scene $scene -from [get_pins $from] -to [get_pins $to] \
        -format full_clock_expanded -fields {slew cap} -digits 2 >> $report
    }
  }
  puts "$label: [llength $pairs] paths reported in full, see $report"
}
