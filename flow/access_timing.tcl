# One corner and one mode a session, since with several loaded the fast corner's clock arrivals mix with
# the slow ones. With ACCESS_APPLY = 1 the plan's connections are made on the release database first; the
# new nets then have no wire, so their hold figures are lower bounds and their setup figures upper bounds.
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
foreach lib $::env(ACCESS_LIBS) { read_liberty $lib }
read_db $::env(INPUT_DB)
source $::env(ACCESS_PLAN)
source [file join [file dirname [info script]] access_edits.tcl]
if {$::env(ACCESS_APPLY)} { access_apply_plan }
read_spef $::env(INPUT_SPEF)
set mode $::env(ACCESS_MODE)
read_sdc [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}]
source $::env(SET_RC_TCL)

# ARCS OF THE CHANGE
# Func: the flag's D and hrdata_q[4]'s input. Shift: the hop into the spare's SI and the hop out of its
# QN into the next flip-flop's SI.
lassign $access_scan_load scan_load_inst scan_load_pin
set next_si "$access_scan_next/SI"
if {$mode eq "func"} {
  set arcs [list "flag D" $access_flop/D "hrdata_q\[4\] D" $access_hrdata/D]
} else {
  set arcs [list "scan hop into the spare" $access_flop/SI "scan hop out of the spare" $next_si]
}
set margin_ps 6.0
set out [open $::env(ACCESS_OUT) w]
puts $out "corner,mode,arc,endpoint,check,slack_ps,startpoint,clock_arrival_ps"
set misses 0
foreach {label endpoint} $arcs {
  set pin [get_pins $endpoint]
  if {$pin eq ""} { error "access timing: no pin $endpoint" }
  set inst [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
  set clock_arrival [get_property [get_pins $inst/CLK] arrival_max_rise]
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "access timing: no $check path to $endpoint in $mode" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    puts $out [format "%s,%s,%s,%s,%s,%.1f,%s,%.1f" $::env(ACCESS_CORNER) $mode $label $endpoint $check $slack \
      $start $clock_arrival]
    puts [format "access timing: %s %s %s, %s %.1f ps from %s" $::env(ACCESS_CORNER) $mode $label $check $slack $start]
    if {$check eq "hold" && $slack < $margin_ps} { incr misses }
    if {$check eq "setup" && $slack < 0} { incr misses }
  }
  report_checks -to $pin -path_delay min -fields {slew cap input_pins} -digits 1
}
close $out
puts "access timing: $misses arcs under the margin"
