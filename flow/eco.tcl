source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] hold_table.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

set_thread_count $::env(NUM_CORES)
set out $::env(RESULTS_DIR)
set ::clock_tree_built 1
foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] { read_liberty $lib }
read_db $::env(INPUT_DB)
define_scenes
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_CONES)

# START STATE
# Every cell of the release database, with its master and place, so that the script can show at the
# end that none of them moved and list the ones that it removed or resized.
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
stage_cell_count "release database"

# EXTRACTED TIMING
read_spef $::env(START_SPEF)
read_mode_constraints
scene_summary "release database, extracted"

# NETS TOUCHED
# Every net that gains or loses a pin is routed again.
set touched {}
proc eco_connect {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getId] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getId] $net
}
proc eco_disconnect {iterm} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getId] $old
    $iterm disconnect
  }
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "eco: no master $name" }
  return $master
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

set output_nets 0
proc eco_output_net {inst pin} {
  global output_nets
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} { eco_connect $iterm [eco_net "eco_output_[incr output_nets]"] }
  return [$iterm getNet]
}

remove_fillers
global_route -start_incremental

# REGISTERS BY NAME
# Register names match between the patched synthesis and the database, without the escapes and the
# suffix that synthesis appends.
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set name [string map {\\ ""} [lindex [split [$inst getName] \$] 0]]
  dict set registers $name $inst
}
puts "eco: [dict size $registers] scan flip-flops in the release database"

proc eco_register {name} {
  global registers
  if {![dict exists $registers $name]} { error "eco: no register $name in the database" }
  return [dict get $registers $name]
}

# The clk_fab flip-flop of a module nearest the middle of that module's flip-flops clocks a new one.
proc eco_neighbour {module} {
  global registers
  set members {}
  dict for {name inst} $registers {
    if {[string match "$module.*" $name] && [$inst getPlacementStatus] ne "NONE" &&
        [scan::clock_port [$inst findITerm CLK]] eq "clk_fab"} {
      lappend members $inst
    }
  }
  if {![llength $members]} { error "eco: no clk_fab flip-flop in $module" }
  set sx 0
  set sy 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $members]}]
  set cy [expr {$sy / [llength $members]}]
  set best ""
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# NEW REGISTERS
# Each new register is a scan flip-flop on the clock leaf and scan enable net of its neighbour.
set new_registers {}
set changed_registers {}
foreach entry $eco_registers {
  lassign $entry name synth_name synth_master d_reference
  if {[dict exists $registers $name]} {
    lappend changed_registers $name
    continue
  }
  set module [lindex [split $name .] 0]
  set neighbour [eco_neighbour $module]
  set inst [odb::dbInst_create $block [eco_master $::env(ECO_SCAN_FLOP)] $synth_name]
  eco_connect [$inst findITerm CLK] [[$neighbour findITerm CLK] getNet]
  eco_connect [$inst findITerm SE] [[$neighbour findITerm SE] getNet]
  dict set registers $name $inst
  lappend new_registers $name
  puts "eco: new register $name beside [$neighbour getName], clock [[[$inst findITerm CLK] getNet] getName]"
}

# LEAVES
# A port leaf reads the output of the port's input buffer. A port that the release did not read gets
# a buffer of its own beside its pin.
proc eco_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "eco: no port $name" }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads] == 0} {
    set buffer [odb::dbInst_create $block [eco_master $::env(ECO_PORT_BUFFER)] "eco_input_[string map {[ _ ] {}} $name]"]
    eco_connect [$buffer findITerm A] $net
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [expr {[$box yMin] - 2 * [$block getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
    puts "eco: port $name had no load, buffered by [$buffer getName]"
    return [eco_output_net $buffer Y]
  }
  error "eco: port $name has [llength $loads] loads and no single input buffer"
}

proc eco_leaf {reference} {
  set parts [split $reference :]
  switch [lindex $parts 0] {
    reg {
      set inst [eco_register [lindex $parts 1]]
      return [eco_output_net $inst [lindex $parts 2]]
    }
    port { return [eco_port_net [join [lrange $parts 1 end] :]] }
    net { return [eco_net [lindex $parts 1]] }
    default { error "eco: cannot read the reference $reference" }
  }
}

# COPIED CONES
set created {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [eco_master $master] "eco_$name"]
  lappend created $inst
  foreach {pin reference} $pins {
    if {$reference eq "open"} { continue }
    eco_connect [$inst findITerm $pin] [eco_leaf $reference]
  }
}
puts "eco: [llength $created] cells copied from the patched synthesis"

set replaced_nets {}
foreach entry $eco_registers {
  lassign $entry name synth_name synth_master d_reference
  set d [[eco_register $name] findITerm D]
  if {[$d getNet] ne "NULL"} { lappend replaced_nets [$d getNet] }
  eco_connect $d [eco_leaf $d_reference]
}

# COUNTER CLEAR
# The counters keep their increment and reset logic. The clear edge is the capture edge of a round that
# carries the clear, and at it bits 1 to 31 load 0 and bit 0 loads the event of that edge, which is
# D xor q0 while the old logic counts.
set clear_none [odb::dbInst_create $block [eco_master NOR2x1_ASAP7_75t_L] eco_clear_carried_request]
eco_connect [$clear_none findITerm A] [eco_output_net [eco_register u_status_sync.u_sync_request.sync_q] QN]
eco_connect [$clear_none findITerm B] [eco_output_net [eco_register u_status_sync.clear_carried_q] QN]
set clear_gate [odb::dbInst_create $block [eco_master NAND3x1_ASAP7_75t_L] eco_clear_capture]
eco_connect [$clear_gate findITerm A] [eco_output_net $clear_none Y]
eco_connect [$clear_gate findITerm B] [eco_output_net [eco_register u_status_sync.acknowledge_q] QN]
eco_connect [$clear_gate findITerm C] [eco_output_net [eco_register core_reset] QN]
set clear_n [eco_net eco_counter_clear_n]
eco_connect [$clear_gate findITerm Y] $clear_n
lappend created $clear_none $clear_gate

set counter_bits 0
foreach counter {pairs_in_q pairs_out_q range_errors_q} {
  for {set bit 0} {$bit < 32} {incr bit} {
    set flop [eco_register "u_sequencer.$counter\[$bit\]"]
    set d [$flop findITerm D]
    set old [$d getNet]
    set new [eco_net "eco_${counter}_${bit}_d"]
    if {$bit == 0} {
      set select [odb::dbInst_create $block [eco_master NOR2x1_ASAP7_75t_L] "eco_${counter}_0_event"]
      eco_connect [$select findITerm A] $clear_n
      eco_connect [$select findITerm B] [eco_output_net $flop QN]
      set gate [odb::dbInst_create $block [eco_master XOR2x2_ASAP7_75t_L] "eco_${counter}_0_clear"]
      eco_connect [$gate findITerm A] $old
      eco_connect [$gate findITerm B] [eco_output_net $select Y]
      lappend created $select
    } else {
      set gate [odb::dbInst_create $block [eco_master AND2x2_ASAP7_75t_L] "eco_${counter}_${bit}_clear"]
      eco_connect [$gate findITerm A] $old
      eco_connect [$gate findITerm B] $clear_n
    }
    eco_connect [$gate findITerm Y] $new
    eco_connect $d $new
    lappend created $gate
    incr counter_bits
  }
}
puts "eco: clear gated into $counter_bits counter bits"

# DEAD LOGIC
# Cells of the replaced cones that now drive nothing go, cone by cone back to the first shared net.
set removed {}
set pending $replaced_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]]} { continue }
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads]} { continue }
  set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
  foreach driver $drivers {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] || [$master isBlock]} { continue }
    set others 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr others }
    }
    if {$others} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
      eco_disconnect $iterm
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getId]
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells of the replaced cones removed"

# SCAN
# The new flip-flops join the clk_fab chain right after the neighbour of the first of them, in the order
# of their names, so the chain grows by their number and keeps its ends.
if {[llength $new_registers]} {
  set first [eco_register [lindex [lsort $new_registers] 0]]
  set module [lindex [split [lindex [lsort $new_registers] 0] .] 0]
  set anchor [eco_neighbour $module]
  set link [[$anchor findITerm QN] getNet]
  set next ""
  set search [list $link]
  while {$next eq "" && [llength $search]} {
    set net [lindex $search 0]
    set search [lrange $search 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
        break
      }
      if {[scan::pass_cell $inst]} { lappend search [[$inst findITerm Y] getNet] }
    }
  }
  if {$next eq ""} { error "eco: no scan input follows [$anchor getName]" }
  set feed [$next getNet]
  foreach name [lsort $new_registers] {
    set inst [eco_register $name]
    eco_connect [$inst findITerm SI] $feed
    set feed [eco_output_net $inst QN]
  }
  eco_connect $next $feed
  puts "eco: [llength $new_registers] flip-flops stitched after [$anchor getName], before [[$next getInst] getName]"
}

# CHAIN REPORT
# Each chain is walked from its scan input to its scan output through the buffers between the links.
set report [open $out/scan_chains.txt w]
for {set index 0} {$index <= $::env(SCAN_CORE_CHAINS)} {incr index} {
  set net [scan::head_net $index]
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
        if {[scan::pass_cell [$iterm getInst]]} { lappend search [[[$iterm getInst] findITerm Y] getNet] }
      }
    }
    if {$reached} { break }
    if {$si eq ""} { error "eco: chain $index ends after [llength $flops] flip-flops short of scan_out\[$index\]" }
    set flop [$si getInst]
    if {[lsearch -exact $flops $flop] >= 0} { error "eco: chain $index loops at [$flop getName]" }
    lappend flops $flop
    set domain [scan::clock_port [$flop findITerm CLK]]
    set net [[$flop findITerm QN] getNet]
  }
  puts $report [format "chain %d %s %d flops first %s last %s" $index $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts [format "eco: chain %d, %s, %d flip-flops" $index $domain [llength $flops]]
}
close $report

# PLACEMENT
# Each new cell starts at the mean of the cells on its nets, leaving out the wide nets, and the cells of
# the release are locked while the new ones are legalized.
set new_cells [concat $created [lmap name $new_registers { eco_register $name }]]
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} { lappend new_cells $inst }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} { continue }
      if {[llength [$net getITerms]] > 16} { continue }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} { continue }
        if {[$peer getPlacementStatus] eq "NONE" && $pass == 0} { continue }
        if {[$peer getPlacementStatus] eq "NONE"} { continue }
        lassign [$peer getLocation] x y
        incr sx $x
        incr sy $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        incr sx [$box xMin]
        incr sy [$box yMin]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} { error "eco: no place found for [$inst getName]" }
}

proc eco_legalize {} {
  global start
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
eco_legalize

# REPAIR ON THE CHANGED NETS
# Every other net and every cell of the release is held, so the repairs reach only the logic of the
# change. The release's wires keep their extracted parasitics, and the new nets have none until routed.
set free_nets 0
foreach net [$block getNets] {
  set free [expr {[dict exists $touched [$net getId]] && ![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND}}]
  $net setDoNotTouch [expr {!$free}]
  incr free_nets $free
}
foreach inst [$block getInsts] { $inst setDoNotTouch [dict exists $start [$inst getName]] }
puts "eco: $free_nets nets and [llength $new_cells] cells free for repair"
set earlier [hold_buffer_names]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_last_gasp
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_ROUTE) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -hold_missed_only -skip_cell_moves -skip_placing_again
set_dont_use $::env(HOLD_BUFFER_CELLS)
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set touched [$net getId] $net }
    }
  }
}
eco_legalize
scene_summary "after the ECO, release wires extracted"

# WHAT CHANGED
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start $name] master x y
  if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
  lassign [$inst getLocation] nx ny
  if {$nx != $x || $ny != $y} { lappend moved $name }
}
set gone 0
dict for {name entry} $start {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name]} { incr gone }
}
set report [open $out/changes.txt w]
foreach line [list "cells added [llength $added]" "cells removed $gone" "cells resized [llength $resized]" \
                "start cells moved [llength $moved]" "nets routed again [dict size $touched]"] {
  puts $report $line
  puts "eco: $line"
}
foreach name $added { puts $report "added $name" }
foreach name $removed { puts $report "removed $name" }
foreach name $resized { puts $report "resized $name" }
foreach name $moved { puts $report "moved $name" }
close $report
if {[llength $moved]} { error "eco: [llength $moved] cells of the release moved, see $out/changes.txt" }

# ROUTING OF THE CHANGED NETS
set routed_again [open $out/nets_routed_again.txt w]
foreach net [dict values $touched] {
  if {[$net isSpecial]} { continue }
  puts $routed_again [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $routed_again
global_route -end_incremental
detailed_route -output_drc $out/drc_route.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  {*}$::env(DETAILED_ROUTE_ARGS)
file delete $out/drc_routed.rpt
detailed_route -check_only -output_drc $out/drc_routed.rpt
set routed [marker_count $out/drc_routed.rpt]
puts "router violations after the ECO: $routed"

# FILLER CELLS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
file delete $out/drc_filled.rpt
detailed_route -check_only -output_drc $out/drc_filled.rpt
set filled [marker_count $out/drc_filled.rpt]
puts "router violations after fill: $filled"
set antennas [check_antennas -report_file $out/antennas.txt]
puts "antenna violations: $antennas"
stage_cell_count "after the ECO, routed and filled"

if {$routed > 0 || $filled > 0 || $antennas > 0} {
  write_def $out/unclean.def
  write_db $out/unclean.odb
  error "the ECO layout has violations, see $out"
}
set final $::env(FINAL_DIR)
file mkdir $final
write_def $final/final.def
write_db $final/final.odb
write_verilog $final/final.v
