source [file join [file dirname [info script]] common.tcl]

set_thread_count $::env(NUM_CORES)
read_stage_def $::env(INPUT_DEF)
puts "CHECK constraints read"
read_constraints
puts "CHECK constraints done"
set faults 0
set block [ord::get_db_block]

# UNCONSTRAINED ENDPOINTS
# check_setup prints each kind of problem that it finds and returns 1 only when there is none.
if {[check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks] != 1} {
  puts "FAULT timing setup: unconstrained endpoints, unclocked registers, loops or clock faults (listed above)"
  incr faults
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "FAULT macro [$inst getName] is not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAULT macro [$inst getName] lies outside the core"
    incr faults
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} { continue }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAULT macros [$first getName] and [$second getName] overlap"
      incr faults
    }
  }
}
if {[llength $macros] != 5} {
  puts "FAULT [llength $macros] macros placed, 5 expected"
  incr faults
}
if {[catch {check_placement -verbose} message]} {
  puts "FAULT placement: $message"
  incr faults
}

# SUPPLY PINS
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open < 10} { puts "FAULT supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      incr open
    }
  }
}
if {$open > 0} {
  puts "FAULT $open supply pins unconnected"
  incr faults
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    puts "FAULT supply net $name has no block pin"
    incr faults
  }
}

if {$faults > 0} {
  puts "FAULT placement gate: $faults faults"
  exit 1
}
puts "PASS placement gate: constraints, macros and supplies"
