source [file join [file dirname [info script]] common.tcl]

set_thread_count $::env(NUM_CORES)
set out $::env(RESULTS_DIR)
set corner [string tolower $::env(HANDOFF_CORNER)]
set mode $::env(HANDOFF_MODE)
set name [expr {$mode eq "func" ? "$::env(DESIGN_NAME)_$corner" : "$::env(DESIGN_NAME)_${mode}_$corner"}]
set spef $::env(HANDOFF_SPEF)
read_stage_def $::env(INPUT_DEF)
set ::clock_tree_built $::env(HANDOFF_CLOCK_TREE)
read_constraints

# PARASITICS
# Before routing, the wires are estimated from the placement, so that SPEF only previews the final one.
# The kit has one set of extraction rules, so both corners get the same resistance and capacitance.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "parasitics: [expr {$routed ? {extracted from the routing} : {estimated from the placement}}]"
if {$routed} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement -spef_file $spef
}

# TIMING
timing_summary "$mode $::env(HANDOFF_CORNER) setup"
puts [format "%s %s hold: WNS %.1f ps" $mode $::env(HANDOFF_CORNER) [expr {[sta::worst_slack_cmd min] * 1e12}]]

# TIMING MODEL
write_timing_model -library_name $name $out/$name.lib
