# SCAN ENABLE AT ITS LOADS
# Read after the shift mode's constraints, by the sign-off, the hand-off views, the timing models' check and
# the reports of the finished layout. That file holds scan_en at 1 on its port. The sign-off's timer reads an ICG's
# SE pin held at 1 as a constant that disables the gate's CLK to GCLK arc, so no register behind a gate
# would be clocked in shift, and none of their scan links timed. Here the constant moves from the port
# to every load of the enable's buffer tree except the clock gates' SE pins: the flip-flops' SE pins,
# and the logic that closes the SRAM clock gates in shift. The gates' SE pins stay free, so each gate passes
# the clock as it does in silicon, and they are timed against the budget below.

# The kit's integrated clock gates.
proc ::shift_gates_is_clock_gate {cell} {
  string match ICGx*_ASAP7_75t_* [get_property $cell ref_name]
}

# The loads of the enable's tree, as {pin value} with the value that the enable's 1 gives there. The tree
# runs through buffers and through inverters, whose outputs carry the enable's complement. The clock gates'
# SE pins, which must see the enable's 1, are collected in ::shift_gates_free.
proc ::shift_gates_enable_loads {port} {
  # The port's net carries its name.
  set nets [get_nets -quiet $port]
  if {[llength $nets] != 1 || [get_full_name [get_ports -of_objects $nets]] ne $port} {
    error "kalix_mfe_shift_gates.sdc: no net of the port $port"
  }
  set loads {}
  set stages 0
  set front [list [list [lindex $nets 0] 1]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net value
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          incr stages
          set out_value [expr {[get_property $master is_inverter] ? 1 - $value : $value}]
          foreach out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] {
            lappend next [list $out $out_value]
          }
        } elseif {[::shift_gates_is_clock_gate $cell] && [get_property $pin lib_pin_name] eq "SE"} {
          if {$value != 1} { error "kalix_mfe_shift_gates.sdc: [get_full_name $pin] sees the complement of $port" }
          lappend ::shift_gates_free $pin
        } else {
          lappend loads [list $pin $value]
        }
      }
    }
    set front $next
  }
  if {![llength $loads] || ![llength $::shift_gates_free]} {
    error "kalix_mfe_shift_gates.sdc: $port reaches [llength $loads] loads and [llength $::shift_gates_free] clock gates through $stages buffers and inverters"
  }
  puts "kalix_mfe_shift_gates.sdc: $port held at [llength $loads] loads, [llength $::shift_gates_free] clock gates free, $stages buffers and inverters"
  return $loads
}

set ::shift_gates_free {}
set scan_enable_loads [::shift_gates_enable_loads scan_en]
# The constant leaves the port, so that the clock gates' SE pins are free.
unset_case_analysis [get_ports scan_en]
foreach value {0 1} {
  set pins [lmap entry $scan_enable_loads { if {[lindex $entry 1] == $value} { lindex $entry 0 } else continue }]
  # Shift holds scan_en at 1: every other load of its tree takes the value that the 1 gives there, 0 behind
  # an odd number of inverters.
  if {[llength $pins]} { set_case_analysis $value $pins }
}

# PORT BUDGETS AGAIN
# The registers behind the gates now count in the mean clock arrival, so the budgets are set again.
source [file join [file dirname [info script]] kalix_mfe_shift_ports.sdc]

# SCAN ENABLE BUDGET
# The gates' SE pins are now reached from scan_en, so the port takes the budget of the other clk_core
# inputs. Every clock gate with a test enable is on clk_core.
set_input_delay {*}$core_outside -max 3000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
