# One corner a session, since with several loaded the fast corner's clock arrivals mix with the slow ones.
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
foreach lib $::env(TAPS_LIBS) { read_liberty $lib }
read_def $::env(INPUT_DEF)
read_spef $::env(INPUT_SPEF)
read_sdc $::env(SDC_FILE)

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  error "net [$net getName] has no driving cell"
}

proc worst {pins side {how -to}} {
  set paths [find_timing_paths $how $pins -path_delay $side]
  if {![llength $paths]} { error "no timed path through [get_full_name [lindex $pins 0]]" }
  get_property [lindex $paths 0] slack
}

# TAPS
set out [open $::env(TAPS_OUT) w]
puts $out "corner macro tap_net gate_ps buffer_ps pin_slew_ps input_hold_ps read_setup_ps enable_setup_ps enable_hold_ps"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set macro [$inst getName]
  set buffer [driver_of [$inst findITerm clk]]
  set source [driver_of [$buffer findITerm A]]
  set clock_pin [get_pins $macro/clk]
  set buffer_in [get_pins [$buffer getName]/A]
  set pin_arrival [get_property $clock_pin arrival_max_rise]
  set inputs [get_pins "$macro/wd_in* $macro/addr_in* $macro/we_in $macro/ce_in"]
  set hold [worst $inputs min]
  set read [worst [get_pins $macro/rd_out*] max -through]
  if {[regexp {^ICG} [[$source getMaster] getName]]} {
    set gate [$source getName]
    set tap [[[$source findITerm CLK] getNet] getName]
    set gate_ps [expr {[get_property [get_pins $gate/GCLK] arrival_max_rise] - [get_property [get_pins $gate/CLK] arrival_max_rise]}]
    set buffer_ps [expr {$pin_arrival - [get_property [get_pins $gate/GCLK] arrival_max_rise]}]
    set enable [get_pins $gate/ENA]
    set enable_setup [format %.1f [worst $enable max]]
    set enable_hold [format %.1f [worst $enable min]]
    set gate_ps [format %.1f $gate_ps]
  } else {
    set tap [[[$buffer findITerm A] getNet] getName]
    set gate_ps -
    set buffer_ps [expr {$pin_arrival - [get_property $buffer_in arrival_max_rise]}]
    set enable_setup -
    set enable_hold -
  }
  puts $out [format "%s %s %s %s %.1f %.1f %.1f %.1f %s %s" $::env(TAPS_CORNER) [string map {\\ ""} $macro] $tap \
    $gate_ps $buffer_ps [get_property $clock_pin slew_max_rise] $hold $read $enable_setup $enable_hold]
}
close $out
puts [read [open $::env(TAPS_OUT)]]
