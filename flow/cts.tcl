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
keep_spares
stage_cell_count "before the clock tree"

# PORT BUFFERS
# Every port that switches meets a buffer before any logic. Constant and clock ports are left out.
buffer_ports -inputs -outputs
stage_cell_count "with port buffers"

# PORT BUFFERS BEHIND A MACRO
# A west pin behind a macro that lies flush with the core's edge has no row within the detailed placer's
# reach, so its buffer is placed beside the input stream register of its bit, in the same row of its slice
# and west of the register (or east of the column, for a handshake pin), legalized, and fixed there.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  return ""
}

proc row_spans {} {
  set spans {}
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] x y
    dict lappend spans $y [list $x [expr {$x + [$row getSiteCount] * $site_width}]]
  }
  return $spans
}

proc free_site {spans taken y target width} {
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set best ""
  foreach span [dict get $spans $y] {
    lassign $span low high
    for {set step 0} {$step < 200} {incr step} {
      foreach x [list [expr {$target - $step * $site_width}] [expr {$target + $step * $site_width}]] {
        set x [expr {$low + ($x - $low) / $site_width * $site_width}]
        if {$x < $low || $x + $width > $high} { continue }
        set clear 1
        foreach used [dict get $taken $y] {
          if {$x < [lindex $used 1] && $x + $width > [lindex $used 0]} { set clear 0; break }
        }
        if {$clear} {
          if {$best eq "" || abs($x - $target) < abs([lindex $best 0] - $target)} { set best [list $x $y] }
          break
        }
      }
      if {$best ne ""} { break }
    }
  }
  return $best
}

proc place_port_buffers_behind_macros {table_file} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set flush {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] - $halo <= [$core xMin]} {
      lappend flush [$inst getBBox]
    }
  }
  if {![llength $flush]} { return }
  set registers {}
  set fp [open $table_file]
  gets $fp
  while {[gets $fp line] >= 0} {
    lassign [split $line ,] group bit slice row instance x y
    if {$group eq "input_stream"} { dict set registers $bit [list $slice $row $x $y] }
  }
  close $fp
  set rows [expr {([$core yMax] - [$core yMin]) / $row_height}]

  # Buffers behind the column, with the row of the register (or of the pin) first
  set wanted {}
  foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins]} { continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[$box xMin] != [$die xMin]} { continue }
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set behind ""
    foreach macro $flush {
      if {$pin_y >= [$macro yMin] - $halo && $pin_y <= [$macro yMax] + $halo} { set behind $macro }
    }
    if {$behind eq ""} { continue }
    set buffer [port_buffer $bterm]
    if {$buffer eq ""} { error "port buffers: no buffer on [$bterm getName]" }
    if {[regexp {^in_data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      lassign [dict get $registers $bit] slice row x y
      set target [expr {[ord::microns_to_dbu $x] - [[$buffer getMaster] getWidth] - 2 * $site_width}]
      set first [expr {$slice * $rows / 256}]
      set last [expr {($slice + 1) * $rows / 256 - 1}]
      set order [list $row]
      for {set other $first} {$other <= $last} {incr other} {
        if {$other != $row} { lappend order $other }
      }
    } else {
      set target [expr {[$behind xMax] + $halo}]
      set row [expr {([$core yMax] - $pin_y) / $row_height}]
      set order [list $row [expr {$row - 1}] [expr {$row + 1}]]
    }
    lappend wanted [list $buffer $target $order [$bterm getName]]
  }
  if {![llength $wanted]} { return }

  # Free sites from every placed cell, the new buffers left out
  set spans [row_spans]
  set taken {}
  foreach y [dict keys $spans] { dict set taken $y {} }
  set moving [lmap item $wanted { lindex $item 0 }]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [lsearch -exact $moving $inst] >= 0} { continue }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      if {[dict exists $taken $y]} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
    }
  }

  foreach item $wanted {
    lassign $item buffer target order port
    set width [[$buffer getMaster] getWidth]
    set best ""
    foreach row $order {
      set y [expr {[$core yMax] - ($row + 1) * $row_height}]
      if {![dict exists $spans $y]} { continue }
      set site [free_site $spans $taken $y $target $width]
      if {$site ne "" && ($best eq "" || abs([lindex $site 0] - $target) < abs([lindex $best 0] - $target))} {
        set best $site
      }
      if {$best ne "" && abs([lindex $best 0] - $target) <= 8 * $site_width} { break }
    }
    if {$best eq ""} { error "port buffers: no free site in the rows of $port" }
    lassign $best x y
    foreach row [$block getRows] {
      lassign [$row getOrigin] rx ry
      if {$ry == $y} { $buffer setOrient [$row getOrient]; break }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    dict lappend taken $y [list $x [expr {$x + $width}]]
  }
  puts "port buffers: [llength $wanted] behind a macro placed beside their registers and fixed"
}
place_port_buffers_behind_macros $::env(SLICE_TABLE)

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

# Where SRAM_HOLD_READ is set, the hold that counts also takes the paths that the macro launches into its
# read register, so that an early tap does not move the hold misses from the inputs to the read data.
proc worst_read_hold {macro scene} {
  if {![info exists ::env(SRAM_HOLD_READ)] || $::env(SRAM_HOLD_READ) ne "1"} { return 1e9 }
  set paths [find_timing_paths -through [get_pins $macro/rd_out*] -path_delay min -scene $scene]
  if {![llength $paths]} { return 1e9 }
  get_property [lindex $paths 0] slack
}

# Where SRAM_SETUP_FLOOR is set, a tap needs only that much setup slack, and the setup repair after the tree
# makes the reserve instead (see below), so that a slow input path does not cost the macro its hold.
proc sram_setup_floor {} {
  if {[info exists ::env(SRAM_SETUP_FLOOR)] && $::env(SRAM_SETUP_FLOOR) ne ""} { return $::env(SRAM_SETUP_FLOOR) }
  return $::env(SRAM_SETUP_RESERVE)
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
    set macro [get_full_name [get_cells -of_objects [lindex $inputs 0]]]
    set hold [expr {min($hold, [worst_read_hold $macro func_ff], [worst_read_hold $macro func_ss])}]
    $input disconnect
    puts $::sram_candidates [format "%s,%s,%.1f,%.1f,%.1f" [[$input getInst] getName] [$net getName] \
      [ord::dbu_to_microns $distance] $hold $setup]
    if {$setup < [sram_setup_floor]} { continue }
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
  set macro_box [[$pin getInst] getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    # Pins facing west: the buffer and the gate stand west of the halo.
    set width [$buffer_master getWidth]
    if {$gate ne ""} { incr width [[$gate getMaster] getWidth] }
    set x [expr {[$macro_box xMin] - [ord::microns_to_dbu $::env(MACRO_HALO)] - $width}]
  } else {
    set x [expr {[$macro_box xMax] + [ord::microns_to_dbu $::env(MACRO_HALO)]}]
  }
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
set ::sram_candidates [open $out/sram_clock_candidates.csv w]
puts $::sram_candidates "cell,net,driver_distance_um,input_hold_ps,input_setup_ps"
foreach item $sram_buffers { hang_sram_clock {*}[lrange $item 0 1] $tree_nets }
foreach item $sram_buffers {
  puts [hang_sram_clock {*}[lrange $item 0 1] $tree_nets]
  foreach inst [lindex $item 2] { $inst setDoNotTouch 1 }
}
close $::sram_candidates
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

# SRAM SETUP RESERVE
# With a setup floor for the taps, each macro's clock pin takes the reserve as setup uncertainty during
# the setup repair, above its clock's own, which is read once, so that the repair times the macro's inputs
# against the reserve. The pins lose it after the repair.
set reserved {}
if {[info exists ::env(SRAM_SETUP_FLOOR)] && $::env(SRAM_SETUP_FLOOR) ne ""} {
  foreach pin $sram_pins {
    set macro [[$pin getInst] getName]
    set clock_pin "$macro/[[$pin getMTerm] getName]"
    set inputs [get_pins "$macro/wd_in* $macro/addr_in* $macro/we_in $macro/ce_in"]
    set before [worst_of $inputs max func_ss]
    set_mode func
    set_clock_uncertainty -setup 0 [get_pins $clock_pin]
    set own [expr {[worst_of $inputs max func_ss] - $before}]
    set_clock_uncertainty -setup [expr {$own + $::env(SRAM_SETUP_RESERVE) - $::env(SETUP_SLACK_MARGIN)}] \
      [get_pins $clock_pin]
    lappend reserved $clock_pin
    puts [format "SRAM setup reserve: %s inputs at %.1f ps before the repair" $macro $before]
  }
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
if {[llength $reserved]} {
  set_mode func
  unset_clock_uncertainty -setup [get_pins $reserved]
  foreach pin $sram_pins {
    set macro [[$pin getInst] getName]
    set inputs [get_pins "$macro/wd_in* $macro/addr_in* $macro/we_in $macro/ce_in"]
    set after [worst_of $inputs max func_ss]
    puts [format "SRAM setup reserve: %s inputs at %.1f ps after the repair" $macro $after]
    if {$after < $::env(SRAM_SETUP_RESERVE)} {
      error "the setup repair left $macro's inputs under the reserve of $::env(SRAM_SETUP_RESERVE) ps"
    }
  }
}
stage_cell_count "after setup repair"
scene_summary "after setup repair"

# POWER RECOVERY
# Cells on paths with slack are made smaller and SLVT cells go back to LVT ahead of both hold repairs, so
# that these see the final cells. Only a layout whose settings give a recovery margin takes this step.
if {[info exists ::env(POWER_RECOVERY_MARGIN)] && $::env(POWER_RECOVERY_MARGIN) ne ""} {
  repair_timing -recover_power $::env(POWER_RECOVERY_PERCENT) -setup_margin $::env(POWER_RECOVERY_MARGIN)
  stage_cell_count "after power recovery"
  scene_summary "after power recovery"
  foreach scene {func_ss func_ff} {
    report_checks -scene $scene -path_delay max -group_path_count 20 -sort_by_slack -digits 1 \
      > $out/setup_recovered_$scene.txt
  }
}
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
