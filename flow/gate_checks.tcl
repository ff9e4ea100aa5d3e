source [file join [file dirname [info script]] scenes.tcl]

set_thread_count $::env(NUM_CORES)
set out $::env(RESULTS_DIR)
set ::clock_tree_built 1
read_corner_libraries
read_def $::env(INPUT_DEF)
define_scenes
source $::env(SET_RC_TCL)
if {$::env(INPUT_SPEF) ne ""} {
  read_spef $::env(INPUT_SPEF)
  read_mode_constraints 0
} else {
  read_mode_constraints 0
  estimate_parasitics -placement
}

# CLOCK GATES
# For each gate: the clock-gating check of its enable at SS (setup) and FF (hold), the mean clock arrival
# at its registers at FF, and where the gate stands against the middle of its registers.
proc sink_pins {net {depth 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master] && $depth < 16} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} { lappend pins {*}[sink_pins $next [expr {$depth + 1}]] }
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# The arrival of a register's clock is the first point of a path that it launches.
proc clock_arrival {pin scene} {
  set paths [find_timing_paths -from [get_pins $pin] -path_delay min -scene $scene]
  if {![llength $paths]} { return "" }
  return [get_property [lindex [get_property [lindex $paths 0] points] 0] arrival]
}

set block [ord::get_db_block]
set table [open $out/gates.csv w]
puts $table "gate,registers,enable_setup_ss_ps,enable_hold_ff_ps,register_clock_ff_ps,gate_x_um,gate_y_um,registers_x_um,registers_y_um"
foreach name $::env(GATE_LIST) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} { error "no clock gate $name" }
  set sinks [sink_pins [[$gate findITerm GCLK] getNet]]
  set setup [get_property [lindex [find_timing_paths -to [get_pins $name/ENA] -path_delay max -scene func_ss] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to [get_pins $name/ENA] -path_delay min -scene func_ff] 0] slack]
  report_checks -to [get_pins $name/ENA] -path_delay max -scene func_ss -digits 1 -format full_clock_expanded \
    > $out/[string map {. _} $name]_setup_ss.txt
  set sum 0.0
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $sinks {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    lassign [[$inst findITerm [lindex [split $pin /] end]] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set arrival [clock_arrival $pin func_ff]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  set registers [llength $sinks]
  lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
  if {!$count} { error "no register of $name launches a path" }
  puts $table [format "%s,%d,%.1f,%.1f,%.1f,%.2f,%.2f,%.2f,%.2f" $name $registers $setup $hold [expr {$sum / $count}] \
    [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y] \
    [ord::dbu_to_microns [expr {round($sum_x / max($registers, 1))}]] \
    [ord::dbu_to_microns [expr {round($sum_y / max($registers, 1))}]]]
}
close $table
puts [read [open $out/gates.csv]]
