source [file join [file dirname [info script]] common.tcl]

# Worst setup slack and the count of endpoints under 0 ps for each path class of the budget at 750 ps.
set_thread_count $::env(NUM_CORES)
set out $::env(RESULTS_DIR)
file delete $out/classes.txt
read_stage_def $::env(INPUT_DEF)
if {$::env(RECORD_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_constraints
if {[info exists ::env(INPUT_SPEF)] && $::env(INPUT_SPEF) ne ""} {
  read_spef $::env(INPUT_SPEF)
} else {
  estimate_parasitics -placement
}
timing_summary $::env(RECORD_LABEL)

# CLASSES
# Each class is a start and an end, each a list of cell or port patterns (cells: their pins are taken).
set classes {
  {"phase-4 sign-magnitude step" {cells u_decompose.v2_q* u_decompose.v1_q*} {cells u_decompose.result_q*}}
  {"phase-4 three-term sum" {cells u_decompose.lane*_digits_q*} {cells u_decompose.v1_q* u_decompose.v2_q*}}
  {"decomposition loop" {cells u_decompose.digit_q* u_decompose.keep_q*} {cells u_decompose.acc_*}}
  {"endomorphism operand and final addition" {cells u_endomorphism.*} {cells u_endomorphism.operand_q*}}
  {"endomorphism loop" {cells u_endomorphism.*} {cells u_endomorphism.acc_* u_endomorphism.partial_*}}
  {"counters" {cells u_sequencer.*} {cells u_sequencer.pairs_in_q* u_sequencer.pairs_out_q* u_sequencer.range_errors_q*}}
  {"output stage" {all} {cells u_output.*}}
  {"east stall, out_ready" {ports out_ready} {all}}
  {"west inputs" {ports in_data* in_valid} {all}}
  {"rst_core_n" {ports rst_core_n} {all}}
  {"in_ready" {all} {ports in_ready}}
  {"east outputs" {all} {ports out_data* out_digits* out_valid}}
  {"scan outputs" {all} {ports scan_out*}}
}

# The deep-buffer derivative reads the paths that its floorplan stretches.
if {[info exists ::env(CLASS_SET)] && $::env(CLASS_SET) eq "deep"} {
  set classes {
    {"decomposition loop broadcast" {cells u_decompose.digit_q* u_decompose.keep_q*} {cells u_decompose.acc_*}}
    {"K read to the decomposition" {pins u_sram_k.u_macro/rd_out*} {all}}
    {"X read to the output stage" {pins u_sram_x.u_macro/rd_out* u_sram_x.read_data_q*/QN} {cells u_output.*}}
    {"D writes" {all} {pins u_sram_d.u_macro/wd_in* u_sram_d.u_macro/addr_in* u_sram_d.u_macro/we_in}}
    {"E writes" {all} {pins u_sram_e.u_macro/wd_in* u_sram_e.u_macro/addr_in* u_sram_e.u_macro/we_in}}
    {"range-error selection" {cells u_input.flags_q*} {all}}
    {"output stage" {all} {cells u_output.*}}
    {"east outputs" {all} {ports out_data* out_digits* out_valid}}
  }
}

proc class_points {spec side} {
  set kind [lindex $spec 0]
  set patterns [lrange $spec 1 end]
  if {$kind eq "all"} {
    return {}
  }
  if {$kind eq "ports"} {
    return [list $side [get_ports $patterns]]
  }
  if {$kind eq "pins"} {
    return [list $side [get_pins $patterns]]
  }
  return [list $side [get_cells $patterns]]
}

set report [open $out/classes.txt w]
puts $report "$::env(RECORD_LABEL)"
puts $report [format "%-42s %10s %10s  %s" class endpoints "worst ps" "worst endpoint"]
foreach class $classes {
  lassign $class name from to
  set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 1e6 \
    {*}[class_points $from -from] {*}[class_points $to -to]]
  set failing 0
  set worst ""
  set worst_end ""
  foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    if {$slack < 0} { incr failing }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end [get_full_name [$path pin]]
    }
  }
  if {$worst eq ""} {
    error "class_slack: no path in the class $name"
  }
  puts $report [format "%-42s %10d %10.1f  %s" $name $failing $worst $worst_end]
}
close $report
puts "classes: $out/classes.txt"
