source [file join [file dirname [info script]] scenes.tcl]

set_thread_count $::env(ROUTE_THREADS)
set out $::env(RESULTS_DIR)
set final $::env(FINAL_DIR)
set ::clock_tree_built 1
foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] { read_liberty $lib }
read_db $::env(INPUT_DB)
read_scenes
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
stage_cell_count "before detailed route"

# DETAILED ROUTE
detailed_route -output_drc $out/drc_route.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  {*}$::env(DETAILED_ROUTE_ARGS)
file delete $out/drc_routed.rpt
detailed_route -check_only -output_drc $out/drc_routed.rpt
set routed [marker_count $out/drc_routed.rpt]
puts "router violations after routing: $routed"

# FILLER CELLS
# Only the plain fillers go in after routing, since the decap cells draw M1 that can break spacing to
# the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
puts "filler cells: $fillers"
file delete $out/drc_filled.rpt
detailed_route -check_only -output_drc $out/drc_filled.rpt
set filled [marker_count $out/drc_filled.rpt]
puts "router violations after fill: $filled"
set antennas [check_antennas -report_file $out/antennas.txt]
puts "antenna violations: $antennas"
stage_cell_count "routed and filled"

# DATABASES BEFORE EXTRACTION
# A layout with violations left is kept in this stage's folder for study, and never becomes the final one.
if {$routed > 0 || $filled > 0 || $antennas > 0} {
  write_def $out/unclean.def
  write_db $out/unclean.odb
  error "the routed layout has violations, see $out"
}
file mkdir $final
write_def $final/final.def
write_db $final/final.odb
write_verilog $final/final.v
