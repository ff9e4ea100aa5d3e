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
keep_spares
stage_cell_count "before placement"

# GLOBAL PLACEMENT
# The slice registers come in fixed, so the placer builds the arrays and the stream logic around them.
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
timing_summary "global placement"
write_def $out/global.def

# SPARE FLIP-FLOPS BESIDE THE REGISTER BLOCK
# Every spare flip-flop is clocked from an ungated port net, so that no spare is an unclocked register and
# the tree builder times it like any sink. The SPARE_FAB_FLOPS spares nearest the middle of the clk_fab
# registers (the median of their x and of their y, which the reset synchronizer on the south edge does not
# pull away from the register block) take clk_fab, one unless the settings say more, and the others keep
# clk_core.
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[$net getName] in {clk_core clk_fab}} { return [$net getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

proc median {values} {
  set values [lsort -integer $values]
  lindex $values [expr {[llength $values] / 2}]
}

proc spare_clocks {} {
  set block [ord::get_db_block]
  set spares {}
  set fab_x {}
  set fab_y {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { continue }
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    } elseif {[clock_domain $inst] eq "clk_fab"} {
      lassign [$inst getLocation] x y
      lappend fab_x $x
      lappend fab_y $y
    }
  }
  if {![llength $spares] || ![llength $fab_x]} { return }
  set middle_x [median $fab_x]
  set middle_y [median $fab_y]
  set ranked {}
  foreach spare $spares {
    lassign [$spare getLocation] x y
    lappend ranked [list [expr {abs($middle_x - $x) + abs($middle_y - $y)}] [$spare getName] $spare]
  }
  set count [expr {[info exists ::env(SPARE_FAB_FLOPS)] ? $::env(SPARE_FAB_FLOPS) : 1}]
  foreach item [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] {
    lassign $item distance name spare
    set pin [$spare findITerm CLK]
    $pin disconnect
    $pin connect [$block findNet clk_fab]
    puts [format "spare cells: %d flip-flops, %s on clk_fab, %.1f um from the middle of the clk_fab registers" \
      [llength $spares] [$spare getName] [ord::dbu_to_microns $distance]]
  }
}
spare_clocks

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
