source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] hold_table.tcl]

set_thread_count $::env(NUM_CORES)
set out $::env(RESULTS_DIR)
set ::clock_tree_built 1
read_corner_libraries
read_def $::env(INPUT_DEF)
read_scenes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]] || [string match *_clock_buffer [$inst getName]] ||
      [string match *u_macro_gate.u_icg [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
keep_spares
stage_cell_count "before global route"

# GLOBAL ROUTE
# Capacity is not cut below the track count. The SRAMs' pin edges lie beside the via stacks under the M9
# straps, where the global router counts fewer tracks than the detailed router fills, and any cut makes
# those edges overflow while the rest of the die stays under a third used.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
file delete $out/congestion.rpt $out/congestion_repaired.rpt
global_route -congestion_report_file $out/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set overflow [marker_count $out/congestion.rpt]
puts "global route overflow: $overflow gcell edges"
estimate_parasitics -global_routing
scene_summary "global route"
report_checks -scene func_ss -path_delay max -group_path_count 10 -sort_by_slack -digits 1 \
  > $out/setup_before_repair.txt
report_checks -scene func_ff -path_delay min -group_path_count 10 -sort_by_slack -digits 1 \
  > $out/hold_before_repair.txt

# REPAIR ON THE GLOBAL ROUTES
# Repair moves and adds cells, so the touched nets are routed again within the same session.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set earlier [hold_buffer_names]
set endpoints [hold_endpoint_table $out/hold_endpoints.csv $::env(HOLD_MARGIN_GLOBAL_ROUTE)]
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_GLOBAL_ROUTE) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -hold_missed_only
set_dont_use $::env(HOLD_BUFFER_CELLS)
hold_summary "hold repair at $::env(HOLD_MARGIN_GLOBAL_ROUTE) ps on global routes" $endpoints \
  [hold_buffer_table $out/hold_buffers.csv $earlier]
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
set overflow_repaired [marker_count $out/congestion_repaired.rpt]
puts "global route overflow after repair: $overflow_repaired gcell edges"
estimate_parasitics -global_routing
scene_summary "repaired on global routes"
stage_cell_count "repaired on global routes"

# ANTENNAS
# The technology states no antenna rules, so the check is kept for a kit that does.
set antennas [check_antennas -report_file $out/antennas.txt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  repair_antennas
  global_connect
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  puts "antenna violations after repair: [check_antennas]"
}

# REPORTS
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -scene $scene -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $out/setup_$scene.txt
  report_checks -scene $scene -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $out/hold_$scene.txt
}
report_clock_skew -digits 1 > $out/skew.txt
report_design_area
stage_cell_count "global route"

# Detailed routing starts only from global routes without overflow.
if {$overflow > 0 || $overflow_repaired > 0} {
  error "global routes overflow, see $out/congestion.rpt and $out/congestion_repaired.rpt"
}
write_guides $out/route.guide
write_def $out/global.def
write_db $out/global.odb
