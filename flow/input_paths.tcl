source [file join [file dirname [info script]] scenes.tcl]

# Worst paths from the west data inputs on the final layout, those whose pins lie behind a macro column
# apart from the rest, at SS for setup and FF for hold.
set_thread_count $::env(NUM_CORES)
set out $::env(RESULTS_DIR)
set ::clock_tree_built 1
read_corner_libraries
read_def $::env(INPUT_DEF)
define_scenes
read_spef $::env(INPUT_SPEF)
read_mode_constraints 0

# PORTS BY PIN LAYER
set block [ord::get_db_block]
set behind {}
set open {}
foreach bterm [$block getBTerms] {
  if {![string match {in_data\[*} [$bterm getName]]} { continue }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[[$box getTechLayer] getName] eq [lindex $::env(IO_PLACER_H) 1]} {
    lappend behind [$bterm getName]
  } else {
    lappend open [$bterm getName]
  }
}
puts "west data inputs: [llength $behind] behind the column, [llength $open] at the edge"

# WORST PATHS
set summary [open $out/input_paths.txt w]
puts $summary [format "%-22s %6s %12s %12s" group ports "setup ps SS" "hold ps FF"]
foreach group {behind open} {
  set ports [get_ports [set $group]]
  set setup [find_timing_paths -from $ports -path_delay max -scene func_ss]
  set hold [find_timing_paths -from $ports -path_delay min -scene func_ff]
  puts $summary [format "%-22s %6d %12.1f %12.1f" $group [llength [set $group]] \
    [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
  report_checks -from $ports -scene func_ss -path_delay max -fields {slew cap fanout} -digits 1 \
    > $out/setup_$group.txt
  report_checks -from $ports -scene func_ff -path_delay min -fields {slew cap fanout} -digits 1 \
    > $out/hold_$group.txt
}
close $summary
puts [read [open $out/input_paths.txt]]
