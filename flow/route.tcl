source [file join [file dirname [info script]] scenes.tcl]

set_thread_count $::env(ROUTE_THREADS)
set out $::env(RESULTS_DIR)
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

# DATABASE FOR THE REPAIR AFTER ROUTING
# A layout with violations left is kept for study, and goes no further.
stage_cell_count "routed"
if {$routed > 0} {
  write_def $out/unclean.def
  write_db $out/unclean.odb
  error "the routed layout has violations, see $out"
}
write_db $out/routed.odb
write_def $out/routed.def
