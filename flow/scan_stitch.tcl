namespace eval scan {}

# CLOCK DOMAIN OF A PIN
# Walks back from a clock pin through buffers, inverters and clock gates to the clock port.
proc scan::clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc scan::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SERPENTINE ORDER
# Strips of height h across the group's box, with h near sqrt(3 A / N), which keeps a serpentine
# through N uniform points short. The walk goes north on the west half and back south on the east half,
# so both ends of a chain lie on the south side of its band.
proc scan::serpentine {flops} {
  if {[llength $flops] < 3} { return $flops }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [scan::centre $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double($x1 - $x0 + 1) * ($y1 - $y0 + 1))}]
  set strip [expr {max(1.0, sqrt(3.0 * $area / [llength $flops]))}]
  set middle [expr {($x0 + $x1) / 2.0}]
  set keyed {}
  foreach flop $flops x $xs y $ys {
    set band [expr {int(($y - $y0) / $strip)}]
    if {$x < $middle} {
      set key [expr {$band * 2}]
      set along [expr {$band % 2 ? -$x : $x}]
    } else {
      set key [expr {1000000 - $band * 2}]
      set along [expr {$band % 2 ? $x : -$x}]
    }
    lappend keyed [list $key $along $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# SYNCHRONIZER STAGES
# A first stage may not end a chain, and where its second stage is in the same chain it follows it at
# once, so its output still feeds only the second stage.
proc scan::second_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} { continue }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} { continue }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} {
          if {[[$load getMTerm] getName] eq "D" && $inst ni $found} { lappend found $inst }
        } elseif {![regexp {^ICG} $master] && ![[$inst getMaster] isBlock]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
    }
    if {[llength $found]} { break }
    set nets $next
  }
  if {[llength $found] == 1} { return [lindex $found 0] }
  return ""
}

proc scan::order_synchronizers {chain first_stage_pattern} {
  foreach flop $chain {
    if {![regexp $first_stage_pattern [string map {\\ ""} [$flop getName]]]} { continue }
    set second [scan::second_stage $flop]
    if {$second eq "" || [lsearch -exact $chain $second] < 0} { continue }
    set chain [lsearch -all -inline -not -exact $chain $second]
    set chain [linsert $chain [expr {[lsearch -exact $chain $flop] + 1}] $second]
  }
  set last [lindex $chain end]
  if {[regexp $first_stage_pattern [string map {\\ ""} [$last getName]]]} {
    set chain [lreplace $chain end end]
    set chain [linsert $chain end-1 $last]
  }
  return $chain
}

# SCAN ENABLE TREE
# The loads split into ceil(N / fanout) clusters by recursive cuts across the longer side of their box,
# in proportion to the clusters on each side, so clusters come out nearly full. A buffer drives each
# cluster from its centre, and the buffers are clustered the same way, up to the port.
proc scan::split {items clusters} {
  if {$clusters <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$wide >= $tall ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set first [expr {$clusters / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $clusters)}]
  concat [scan::split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [scan::split [lrange $sorted $cut end] [expr {$clusters - $first}]]
}

proc scan::buffer_tree {port_net buffer_master fanout} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set loads {}
  foreach iterm [$port_net getITerms] {
    lassign [scan::centre [$iterm getInst]] x y
    lappend loads [list $iterm $x $y]
  }
  set level 0
  set buffers 0
  while {[llength $loads] > $fanout} {
    set next {}
    set clusters [expr {([llength $loads] + $fanout - 1) / $fanout}]
    foreach cluster [scan::split $loads $clusters] {
      set name "scan_en_buffer_${level}_[llength $next]"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block "scan_en_tree_${level}_[llength $next]"]
      set sx 0
      set sy 0
      foreach item $cluster {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sx $x
        incr sy $y
      }
      set cx [expr {$sx / [llength $cluster]}]
      set cy [expr {$sy / [llength $cluster]}]
      $buffer setLocation [expr {$cx - $cx % $site_width}] [expr {$cy - $cy % $row_height}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      set input [$buffer findITerm A]
      $input connect $port_net
      lappend next [list $input $cx $cy]
      incr buffers
    }
    set loads $next
    incr level
  }
  return $buffers
}

# STITCHING
proc scan::stitch {core_chains first_stage_pattern report_file} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} { continue }
    set port [scan::clock_port [$inst findITerm CLK]]
    if {$port eq ""} { error "scan: no clock port found for [$inst getName]" }
    dict lappend domains $port $inst
  }
  if {[dict keys $domains] ni {{clk_core clk_fab} {clk_fab clk_core}}} {
    error "scan: flops on clocks [dict keys $domains], expected clk_core and clk_fab"
  }

  # Core chains take equal shares of the flops sorted from north to south.
  set keyed [lmap flop [dict get $domains clk_core] { list [lindex [scan::centre $flop] 1] $flop }]
  set core [lmap item [lsort -integer -decreasing -index 0 $keyed] { lindex $item 1 }]
  set count [llength $core]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [scan::order_synchronizers [scan::serpentine [lrange $core $first $last]] $first_stage_pattern]
  }
  lappend chains [scan::order_synchronizers [scan::serpentine [dict get $domains clk_fab]] $first_stage_pattern]

  # Tie-offs from the scan swap go, then each chain is wired from its scan_in to its scan_out.
  set scan_en [[$block findBTerm scan_en] getNet]
  set ties [lsearch -all -inline -glob [lmap net [$block getNets] { $net getName }] scan_tie_*]
  foreach name $ties {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbNet_destroy $net
  }
  foreach inst [$block getInsts] {
    if {[string match scan_tie_cell_* [$inst getName]]} { odb::dbInst_destroy $inst }
  }

  set report [open $report_file w]
  set index 0
  foreach chain $chains {
    set input [[$block findBTerm "scan_in\[$index\]"] getNet]
    set output [$block findBTerm "scan_out\[$index\]"]
    set previous $input
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      [$flop findITerm SE] connect $scan_en
      set previous [[$flop findITerm QN] getNet]
    }
    set old [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} { odb::dbInst_destroy $inst }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    set domain [expr {$index < $core_chains ? "clk_core" : "clk_fab"}]
    puts $report [format "chain %d %s %d flops first %s last %s" $index $domain [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
  }
  close $report
  return $chains
}
