source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

set_thread_count $::env(NUM_CORES)
set out $::env(RESULTS_DIR)
read_stage_def $::env(INPUT_DEF)
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
stage_cell_count "before placement"

# GLOBAL PLACEMENT
# The slice registers come in fixed, so the placer builds the arrays and the stream logic around them.
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
timing_summary "global placement"
write_def $out/global.def

# SCAN STITCHING
set chains [scan::stitch $::env(SCAN_CORE_CHAINS) $::env(SYNC_FIRST_STAGE) $out/scan_chains.txt]
set buffers [scan::buffer_tree [[[ord::get_db_block] findBTerm scan_en] getNet] \
  [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)] $::env(SCAN_ENABLE_FANOUT)]
puts "scan: [llength $chains] chains, $buffers buffers on scan_en"
stage_cell_count "after stitching"

# REPAIR BEFORE THE CLOCK TREE
estimate_parasitics -placement
repair_design
stage_cell_count "after design repair"
detailed_placement
estimate_parasitics -placement
timing_summary "after design repair"
repair_timing -setup
stage_cell_count "after timing repair"

# DETAILED PLACEMENT
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
timing_summary "placed"

# REPORTS
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/timing_paths.txt
report_checks -path_delay max -group_path_count 1 -format end > $out/timing_ends.txt
report_design_area
stage_cell_count "placed"

write_def $out/placed.def
write_db $out/placed.odb
write_verilog $out/placed.v
