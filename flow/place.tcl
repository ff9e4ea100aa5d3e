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
# A spare flip-flop takes the clock of the nearest register of the block, clk_core or clk_fab, and always
# the ungated port net, so that no spare is an unclocked register and the tree builder times it like any
# sink. The spare nearest the centre of the clk_fab registers takes clk_fab in any case, since the core's
# registers crowd round the register block.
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

proc spare_clocks {} {
  set block [ord::get_db_block]
  set spares {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { continue }
    if {[string match spare_* [$inst getName]]} { lappend spares $inst } else { lappend flops $inst }
  }
  if {![llength $spares]} { return }
  set points {}
  set fab_x 0
  set fab_y 0
  set fab_count 0
  foreach flop $flops {
    set domain [clock_domain $flop]
    if {$domain eq ""} { error "spare cells: no clock port found behind [$flop getName]" }
    lassign [$flop getLocation] x y
    lappend points [list $x $y $domain]
    if {$domain eq "clk_fab"} {
      set fab_x [expr {$fab_x + $x}]
      set fab_y [expr {$fab_y + $y}]
      incr fab_count
    }
  }
  set centre_spare ""
  if {$fab_count} {
    set fab_x [expr {$fab_x / $fab_count}]
    set fab_y [expr {$fab_y / $fab_count}]
    foreach spare $spares {
      lassign [$spare getLocation] x y
      set distance [expr {abs($fab_x - $x) + abs($fab_y - $y)}]
      if {$centre_spare eq "" || $distance < [lindex $centre_spare 0]} { set centre_spare [list $distance $spare] }
    }
    set centre_spare [lindex $centre_spare 1]
  }
  set moved 0
  foreach spare $spares {
    lassign [$spare getLocation] x y
    set best ""
    foreach point $points {
      lassign $point px py domain
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $domain] }
    }
    set domain [lindex $best 1]
    if {$spare eq $centre_spare} { set domain clk_fab }
    set pin [$spare findITerm CLK]
    if {[[$pin getNet] getName] ne $domain} {
      $pin disconnect
      $pin connect [$block findNet $domain]
      incr moved
    }
  }
  puts "spare cells: [llength $spares] flip-flops, $moved of them on clk_fab beside its registers"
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
