# SCAN LINKS TIMED IN SHIFT
# Times the finished layout in the shift mode at one corner, with the constraints as the sign-off reads
# them, and counts the scan flip-flops whose SI pin has a timed setup and hold check. A flip-flop whose SI
# is tied (an unused spare) belongs to no chain. Writes one line:
#   corner CORNER flops N timed N tied N untimed N hold_ps WORST setup_ps WORST
# and the untimed flip-flops after it, one a line. Every input must exist.
source [file join [file dirname [info script]] .. .. flow common.tcl]

foreach name {INPUT_DEF SPEF_FILE LIB_FILES SDC_FILE RESULT_FILE LINK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "shift links: no $name" }
}
foreach file [concat $::env(INPUT_DEF) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file exists $file]} { error "shift links: no file $file" }
}
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_stage_def $::env(INPUT_DEF)
read_spef $::env(SPEF_FILE)
read_constraints

set flops [get_cells -filter "ref_name =~ SDF*"]
if {![llength $flops]} { error "shift links: no scan flip-flop in $::env(INPUT_DEF)" }
set timed 0
set tied 0
set untimed {}
set worst_hold ""
set worst_setup ""
foreach cell $flops {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {[string is double -strict $hold] && [string is double -strict $setup] && $hold < 1e20 && $setup < 1e20} {
    incr timed
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    incr tied
  } else {
    lappend untimed [get_full_name $cell]
  }
}
set result [open $::env(RESULT_FILE) w]
puts $result [format "corner %s flops %d timed %d tied %d untimed %d hold_ps %s setup_ps %s" $::env(LINK_CORNER) \
  [llength $flops] $timed $tied [llength $untimed] \
  [expr {$worst_hold eq "" ? "none" : [format %.1f $worst_hold]}] \
  [expr {$worst_setup eq "" ? "none" : [format %.1f $worst_setup]}]]
foreach name $untimed { puts $result "untimed $name" }
close $result
puts "shift links $::env(LINK_CORNER): $timed of [llength $flops] scan flip-flops timed, $tied tied, [llength $untimed] untimed"
