source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] hold_table.tcl]

set_thread_count $::env(NUM_CORES)
set out $::env(RESULTS_DIR)
read_corner_libraries
read_def $::env(INPUT_DEF)
read_scenes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set block [ord::get_db_block]
stage_cell_count "before the clock tree"

# PORT BUFFERS
# Every port that switches meets a buffer before any logic. Constant and clock ports are left out.
buffer_ports -inputs -outputs
stage_cell_count "with port buffers"

# SCAN ENABLE TREE
# The enable is free in the shift scenes, so repair would otherwise rebuild its tree.
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well apart from their read and
# write registers. Their pins leave the clock net while the tree is built, and are hung on the register
# tree afterwards. Where a clock gate drives a macro's clock, the gate's clock pin leaves the net
# instead, and the macro stays on the gated net.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc sram_clock_gate {pin} {
  set driver [clock_driver [$pin getNet]]
  if {$driver eq "" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} { return "" }
  return [$driver getInst]
}

set sram_pins {}
set ::sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pin [$inst findITerm clk]
  set gate [sram_clock_gate $pin]
  lappend sram_pins $pin
  lappend ::sram_gates $gate
  if {$gate eq ""} {
    $pin disconnect
  } else {
    [$gate findITerm CLK] disconnect
  }
}

# CLOCK TREES
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# SRAM CLOCK BUFFERS
# A macro's clock pin loads 25 fF, as much as a leaf of registers, so each macro gets a clock buffer of its
# own beside the pin. The buffer's input joins the net of the register tree, among the trunks and the nets
# whose drivers lie nearest, that lifts the hold slack of the macro's inputs to SRAM_HOLD_TARGET at both
# corners and leaves the most setup slack, never less than SRAM_SETUP_RESERVE. Clocked level with its
# registers, the macro's 50 ps hold would cost several buffers on each of its 264 inputs. A gated macro
# keeps its buffer between the gate and the pin, since the gate alone would drive the pin with a slew far
# over the clock limit. The gate is placed beside the buffer and its clock pin joins the tree instead, so
# the choice counts the delay of both, and the gate's enable is timed with the macro's inputs. Each buffer
# loads the net that it joins, so a second round settles the choices.

proc ungated_tree_net {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root} { return 1 }
    set driver [clock_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# A net that another macro's clock gate has joined is still a trunk.
proc trunk_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] && [lsearch -exact $::sram_gates $inst] < 0} { return 0 }
  }
  return 1
}

proc worst_of {pins side scene} {
  set paths [find_timing_paths -to $pins -path_delay $side -scene $scene]
  if {![llength $paths]} { return 1e9 }
  get_property [lindex $paths 0] slack
}

proc hang_sram_clock {input inputs tree_nets} {
  if {[$input getNet] ne "NULL"} { $input disconnect }
  lassign [$input getAvgXY] found x y
  set ranked {}
  foreach net $tree_nets {
    lassign [[clock_driver $net] getAvgXY] found driver_x driver_y
    lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set candidates [lrange $ranked 0 [expr {$::env(SRAM_CLOCK_CANDIDATES) - 1}]]
  foreach item [lrange $ranked $::env(SRAM_CLOCK_CANDIDATES) end] {
    if {[trunk_net [lindex $item 1]]} { lappend candidates $item }
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate distance net
    $input connect $net
    estimate_parasitics -placement
    set setup [worst_of $inputs max func_ss]
    set hold [expr {min([worst_of $inputs min func_ff], [worst_of $inputs min func_ss])}]
    $input disconnect
    if {$setup < $::env(SRAM_SETUP_RESERVE)} { continue }
    set score [list [expr {min($hold, $::env(SRAM_HOLD_TARGET))}] $setup]
    if {$best eq "" || [lindex $score 0] > [lindex $best 0 0] ||
        ([lindex $score 0] == [lindex $best 0 0] && $setup > [lindex $best 0 1])} {
      set best [list $score $net $hold $setup $distance]
    }
  }
  if {$best eq ""} { error "no net of the register tree keeps the setup reserve at [$buffer getName]" }
  lassign $best score net hold setup distance
  $input connect $net
  return [format "SRAM clock: %s on %s, driver %.1f um away, input hold %.1f ps, input setup %.1f ps" \
    [[$input getInst] getName] [$net getName] [ord::dbu_to_microns $distance] $hold $setup]
}

set tree_nets {}
foreach net [$block getNets] {
  if {[clock_driver $net] ne "" && [$net getName] ne "clk_core" && [ungated_tree_net $net clk_core]} {
    lappend tree_nets $net
  }
}
set site [[lindex [$block getRows] 0] getSite]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set sram_buffers {}
foreach pin $sram_pins gate $::sram_gates {
  set name [[$pin getInst] getName]
  regsub {[./]u_macro$} [string map {\\ ""} $name] "" wrapper
  set buffer [odb::dbInst_create $block $buffer_master "${wrapper}_clock_buffer"]
  set net [odb::dbNet_create $block "${wrapper}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {$gate ne ""} {
    set gated [$pin getNet]
    $gated setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $gated
  }
  $pin connect $net
  lassign [$pin getAvgXY] found pin_x y
  set x [expr {[[[$pin getInst] getBBox] xMax] + [ord::microns_to_dbu $::env(MACRO_HALO)]}]
  set x [expr {$x - $x % [$site getWidth]}]
  set y [expr {$y - $y % [$site getHeight]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set checked [get_pins "$name/wd_in* $name/addr_in* $name/we_in $name/ce_in"]
  if {$gate eq ""} {
    lappend sram_buffers [list [$buffer findITerm A] $checked $buffer]
  } else {
    $gate setLocation [expr {$x + [$buffer_master getWidth]}] $y
    $gate setPlacementStatus PLACED
    lappend checked {*}[get_pins "[$gate getName]/ENA"]
    lappend sram_buffers [list [$gate findITerm CLK] $checked [list $buffer $gate]]
  }
}
foreach item $sram_buffers { hang_sram_clock {*}[lrange $item 0 1] $tree_nets }
foreach item $sram_buffers {
  puts [hang_sram_clock {*}[lrange $item 0 1] $tree_nets]
  foreach inst [lindex $item 2] { $inst setDoNotTouch 1 }
}
stage_cell_count "after the clock tree"

# SCAN CHAINS BY CLOCK LEAF
scan::restitch_by_leaf $::env(SCAN_CORE_CHAINS) $::env(SYNC_FIRST_STAGE) $out/scan_chains.txt
stage_cell_count "after restitching"

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_mode_constraints
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
report_clock_skew -digits 1
scene_summary "clock tree"
foreach scene {func_ss func_ff} {
  report_checks -scene $scene -path_delay min -group_path_count 20 -sort_by_slack -digits 1 \
    > $out/hold_tree_$scene.txt
  report_checks -scene $scene -path_delay max -group_path_count 20 -sort_by_slack -digits 1 \
    > $out/setup_tree_$scene.txt
}

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
stage_cell_count "after setup repair"
scene_summary "after setup repair"
set earlier [hold_buffer_names]
set endpoints [hold_endpoint_table $out/hold_endpoints.csv $::env(HOLD_MARGIN_CTS)]
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_CTS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -hold_missed_only
set_dont_use $::env(HOLD_BUFFER_CELLS)
hold_summary "hold repair at $::env(HOLD_MARGIN_CTS) ps on the clock tree" $endpoints \
  [hold_buffer_table $out/hold_buffers.csv $earlier]
stage_cell_count "after hold repair"
scene_summary "after hold repair"

# DETAILED PLACEMENT
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
scene_summary "clock tree placed"

# REPORTS
report_cts -out_file $out/cts.txt
report_clock_skew -digits 1 > $out/skew.txt
report_clock_skew -hold -digits 1 >> $out/skew.txt
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -scene $scene -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $out/setup_$scene.txt
  report_checks -scene $scene -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $out/hold_$scene.txt
}
report_design_area
stage_cell_count "clock tree placed"

write_def $out/cts.def
write_db $out/cts.odb
write_verilog $out/cts.v
