source [file join [file dirname [info script]] .. .. flow common.tcl]

set_thread_count $::env(NUM_CORES)
set side $::env(MODEL_SIDE)
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set ::clock_tree_built 1

# INTERFACE GROUPS
# name, direction, ports, the capturing clock if only one is compared, and the checks. Hold is not timed
# between the clocks.
set groups(func) {
  west_inputs         input  {in_data[*] in_valid}                   {}       {setup hold}
  in_ready            output {in_ready}                              {}       {setup hold}
  east_outputs        output {out_data[*] out_digits[*] out_valid}   {}       {setup hold}
  out_ready           input  {out_ready}                             {}       {setup hold}
  ahb_inputs          input  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
                                                                     {}       {setup hold}
  ahb_outputs         output {ahb_hreadyout ahb_hrdata[*] ahb_hresp} {}       {setup hold}
  rst_core_n          input  {rst_core_n}                            clk_core {setup hold}
  rst_core_n_crossing input  {rst_core_n}                            clk_fab  {setup}
  rst_fab_n           input  {rst_fab_n}                             {}       {setup hold}
}
set groups(shift) {
  scan_in  input  {scan_in[*]}  {} {setup hold}
  scan_out output {scan_out[*]} {} {setup hold}
}

proc worst_slack {direction ports clock delay} {
  set ends [expr {$direction eq "input" ? [list -from [get_ports $ports]] : [list -to [get_ports $ports]]}]
  if {$clock ne ""} { lappend ends -to [get_clocks $clock] }
  set worst ""
  foreach path [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc write_slacks {result label mode corner groups} {
  foreach {name direction ports clock checks} $groups {
    foreach check $checks {
      set delay [expr {$check eq "setup" ? "max" : "min"}]
      set slack [worst_slack $direction $ports $clock $delay]
      if {$slack eq ""} {
        puts $result "$label $mode $corner $name $check none"
      } else {
        puts $result [format "%s %s %s %s %s %.3f" $label $mode $corner $name $check $slack]
      }
    }
  }
}

# BLOCK ON THE FINAL LAYOUT
if {$side eq "block"} {
  read_stage_def $::env(INPUT_DEF)
  read_spef $::env(SPEF_FILE)
  read_constraints
}

# TIMING MODEL IN THE HARNESS
# The harness has no register, so at_mean_arrival gives the bare clock and a budget would count from the
# clock edge at the port. Every port delay is moved by the clock arrival at the register that the block
# refers its budgets to, as the block session measured it: an input delay later, an output delay earlier.
# Inputs take the arrival with which the block launches (late for -max, early for -min), outputs the one
# with which it captures (early for -max, late for -min).
if {$side eq "model"} {
  foreach lib $::env(LIB_FILES) { read_liberty $lib }
  read_verilog $::env(HARNESS_NETLIST)
  link_design $::env(HARNESS_TOP)

  set reference {}
  set channel [open $::env(REFERENCE_FILE)]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "reference" && [lrange $line 1 2] eq [list $mode $corner]} {
      dict set reference [lindex $line 3] early [lindex $line 4]
      dict set reference [lindex $line 3] late [lindex $line 5]
    }
  }
  close $channel

  proc shifted_delay {command direction arguments} {
    set clock_at [lsearch -exact $arguments -clock]
    set max [expr {"-max" in $arguments}]
    set value [lindex $arguments end-1]
    if {$clock_at < 0 || $max == ("-min" in $arguments) || "-reference_pin" in $arguments
        || ![string is double -strict $value]} {
      error "harness: $command $arguments is not a delay with one clock and one of -min or -max"
    }
    set clock [lindex $arguments $clock_at+1]
    if {![dict exists $::reference $clock]} { error "harness: no reference arrival of $clock" }
    set input [expr {$direction eq "input"}]
    set arrival [dict get $::reference $clock [expr {$input == $max ? "late" : "early"}]]
    lset arguments end-1 [expr {$input ? $value + $arrival : $value - $arrival}]
    sdc_$command {*}$arguments
  }
  rename set_input_delay sdc_set_input_delay
  rename set_output_delay sdc_set_output_delay
  proc set_input_delay {args} { shifted_delay set_input_delay input $args }
  proc set_output_delay {args} { shifted_delay set_output_delay output $args }
  read_sdc $::env(SDC_FILE)
}

# RESULTS
set result [open $::env(RESULT_FILE) w]

# The block's reference register is the one that at_mean_arrival chose while the constraints were read.
if {$side eq "block"} {
  foreach clock {clk_core clk_fab} {
    set words [at_mean_arrival $clock]
    if {[lindex $words end-1] ne "-reference_pin"} { error "no reference register for $clock" }
    set pin [lindex $words end]
    puts $result [format "reference %s %s %s %.3f %.3f" $mode $corner $clock \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

write_slacks $result slack $mode $corner $groups($mode)

# The block's budgets refer to one of its own registers, which shares part of the clock tree with the
# registers at the ports. The model keeps no trace of that tree, so the block is timed once more without
# the credit for the shared part, which is what the model is compared with.
if {$side eq "block"} {
  set ::sta_crpr_enabled 0
  write_slacks $result no_crpr $mode $corner $groups($mode)
}
close $result
puts "$side $mode $corner: [file tail $::env(RESULT_FILE)] written"
