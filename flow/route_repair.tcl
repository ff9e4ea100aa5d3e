source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] hold_table.tcl]

set_thread_count $::env(ROUTE_THREADS)
set out $::env(RESULTS_DIR)
set final $::env(FINAL_DIR)
set ::clock_tree_built 1
foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] { read_liberty $lib }
read_db $::env(INPUT_DB)
define_scenes
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
keep_spares
stage_cell_count "routed"

# EXTRACTED TIMING
# The wires come from the extraction of the routed DEF. The port budgets follow the mean clock arrival, so
# the constraints are read once the wires are in place.
read_spef $::env(ROUTED_SPEF)
read_mode_constraints
scene_summary "routed, extracted"
set earlier [hold_buffer_names]
set endpoints [hold_endpoint_table $out/hold_endpoints.csv $::env(HOLD_MARGIN_ROUTE)]
set missed [expr {[llength [concat {*}[lmap scene {func_ff shift_ff func_ss shift_ss} {
  find_timing_paths -path_delay min -scene $scene -slack_max $::env(HOLD_MARGIN_ROUTE) -group_path_count 1
}]]] > 0}]

# HOLD REPAIR ON THE ROUTED LAYOUT
# Only the endpoints that routing left under the margin are padded. The cells in place are locked while
# the new ones are legalized, and the wires of every net whose pins changed are routed again. Where the
# settings ask for it (ROUTE_REPAIR_DESIGN), slew and load are first repaired on the extracted wires.
set design_repair [expr {[info exists ::env(ROUTE_REPAIR_DESIGN)] && $::env(ROUTE_REPAIR_DESIGN) eq "1"}]
if {$missed || $design_repair} {
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  global_route -start_incremental
  if {$design_repair} {
    repair_design
    stage_cell_count "design repaired on the routed layout"
  }
  unset_dont_use $::env(HOLD_BUFFER_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_ROUTE) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    -hold_missed_only -skip_cell_moves -skip_placing_again
  set_dont_use $::env(HOLD_BUFFER_CELLS)

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    lappend changed $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts [format "hold repair on the routed layout: %d cells added or resized, %d nets routed again" \
    [llength $changed] [dict size $nets]]
  global_route -end_incremental
  hold_summary "hold repair at $::env(HOLD_MARGIN_ROUTE) ps on the routed layout" $endpoints \
    [hold_buffer_table $out/hold_buffers.csv $earlier]

  detailed_route -output_drc $out/drc_route.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
    {*}$::env(DETAILED_ROUTE_ARGS)
} else {
  puts "hold repair on the routed layout: every endpoint keeps $::env(HOLD_MARGIN_ROUTE) ps"
  hold_summary "hold on the routed layout" $endpoints [hold_buffer_table $out/hold_buffers.csv $earlier]
}
file delete $out/drc_routed.rpt
detailed_route -check_only -output_drc $out/drc_routed.rpt
set routed [marker_count $out/drc_routed.rpt]
puts "router violations after repair: $routed"

# FILLER CELLS
# Only the plain fillers go in after routing, since the decap cells draw M1 that can break spacing to
# the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
puts "filler cells: $fillers"
file delete $out/drc_filled.rpt
detailed_route -check_only -output_drc $out/drc_filled.rpt
set filled [marker_count $out/drc_filled.rpt]
puts "router violations after fill: $filled"
set antennas [check_antennas -report_file $out/antennas.txt]
puts "antenna violations: $antennas"
stage_cell_count "repaired, routed and filled"

# DATABASES BEFORE EXTRACTION
# A layout with violations left is kept in this stage's folder for study, and never becomes the final one.
if {$routed > 0 || $filled > 0 || $antennas > 0} {
  write_def $out/unclean.def
  write_db $out/unclean.odb
  error "the repaired layout has violations, see $out"
}
file mkdir $final
write_def $final/final.def
write_db $final/final.odb
write_verilog $final/final.v
