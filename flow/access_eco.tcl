source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] access_edits.tcl]

set_thread_count $::env(ROUTE_THREADS)
set out $::env(RESULTS_DIR)
set ::clock_tree_built 1
foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] { read_liberty $lib }
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
source $::env(ACCESS_PLAN)

# START STATE
# Every cell of release 1.4 with its master, place and orientation, and every net's wiring, so that the
# stage can show that no cell changed and list the nets whose wires it rebuilt.
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
stage_cell_count "release 1.4 database"

# CONNECTIONS
global_route -start_incremental
set touched [access_apply_plan]

# WHAT CHANGED
set added 0
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
  lassign [$inst getLocation] nx ny
  if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} { lappend moved $name }
}
set removed [expr {[dict size $start] + $added - [llength [$block getInsts]]}]
set report [open $out/changes.txt w]
foreach line [list "cells added $added" "cells removed $removed" "cells resized [llength $resized]" \
                "cells moved [llength $moved]" "nets routed again [llength $touched]"] {
  puts $report $line
  puts "access eco: $line"
}
foreach name $touched { puts $report "net $name" }
close $report
set report [open $out/nets_routed_again.txt w]
foreach name $touched { puts $report $name }
close $report
if {$added || $removed || [llength $resized] || [llength $moved]} {
  error "access eco: a metal-only change may not add, remove, resize or move a cell, see $out/changes.txt"
}

# CHAIN REPORT
# Each chain is walked from its scan input to its scan output through the buffers between the links.
# Repair after routing put inverter pairs on some links, which the walk passes as well.
proc access_pass_cell {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

set report [open $out/scan_chains.txt w]
for {set index 0} {$index <= $::env(SCAN_CORE_CHAINS)} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set tail [scan::tail_pin $index]
  set flops {}
  set domain ""
  set reached 0
  while {!$reached} {
    set si ""
    set search [list $net]
    while {$si eq "" && [llength $search]} {
      set candidate [lindex $search 0]
      set search [lrange $search 1 end]
      if {$candidate eq [$tail getNet]} {
        set reached 1
        break
      }
      foreach iterm [$candidate getITerms] {
        if {![$iterm isInputSignal]} { continue }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set si $iterm
          break
        }
        if {[access_pass_cell [$iterm getInst]]} { lappend search [[[$iterm getInst] findITerm Y] getNet] }
      }
    }
    if {$reached} { break }
    if {$si eq ""} { error "access eco: chain $index ends after [llength $flops] flip-flops short of scan_out\[$index\]" }
    set flop [$si getInst]
    if {[lsearch -exact $flops $flop] >= 0} { error "access eco: chain $index loops at [$flop getName]" }
    lappend flops $flop
    set domain [scan::clock_port [$flop findITerm CLK]]
    set net [[$flop findITerm QN] getNet]
  }
  puts $report [format "chain %d %s %d flops first %s last %s" $index $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts [format "access eco: chain %d, %s, %d flip-flops" $index $domain [llength $flops]]
}
close $report

# ROUTING OF THE CHANGED NETS
# Only the nets that gained or lost a pin lose their wires; the router's incremental mode routes them
# with every other wire in place.
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_def $out/edited.def
global_route -end_incremental
detailed_route -output_drc $out/drc_route.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  {*}$::env(DETAILED_ROUTE_ARGS)
file delete $out/drc_routed.rpt
detailed_route -check_only -output_drc $out/drc_routed.rpt
set routed [marker_count $out/drc_routed.rpt]
puts "router violations after the ECO: $routed"
set antennas [check_antennas -report_file $out/antennas.txt]
puts "antenna violations: $antennas"
check_placement -verbose
stage_cell_count "after the ECO, routed"

if {$routed > 0 || $antennas > 0} {
  write_def $out/unclean.def
  write_db $out/unclean.odb
  error "the ECO layout has violations, see $out"
}
set final $::env(FINAL_DIR)
file mkdir $final
write_def $final/final.def
write_db $final/final.odb
write_verilog $final/final.v
