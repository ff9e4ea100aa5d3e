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
  scan::serpentine_points [lmap flop $flops { concat [scan::centre $flop] [list $flop] }]
}

# Items are {x y payload}, and the payloads come back in serpentine order.
proc scan::serpentine_points {items} {
  if {[llength $items] < 3} { return [lmap item $items { lindex $item 2 }] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double($x1 - $x0 + 1) * ($y1 - $y0 + 1))}]
  set strip [expr {max(1.0, sqrt(3.0 * $area / [llength $items]))}]
  set middle [expr {($x0 + $x1) / 2.0}]
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set band [expr {int(($y - $y0) / $strip)}]
    if {$x < $middle} {
      set key [expr {$band * 2}]
      set along [expr {$band % 2 ? -$x : $x}]
    } else {
      set key [expr {1000000 - $band * 2}]
      set along [expr {$band % 2 ? $x : -$x}]
    }
    lappend keyed [list $key $along $payload]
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

# Where the band boundary parts a first stage from its second stage, the first stage moves into the
# second stage's chain, just ahead of it. The flop at the near end of that chain moves the other way, so
# that the chains keep their lengths.
proc scan::join_synchronizers {chains first_stage_pattern} {
  for {set index 0} {$index < [llength $chains]} {incr index} {
    foreach flop [lindex $chains $index] {
      if {![regexp $first_stage_pattern [string map {\\ ""} [$flop getName]]]} { continue }
      set second [scan::second_stage $flop]
      if {$second eq ""} { continue }
      set other [lsearch -exact [lmap chain $chains { expr {[lsearch -exact $chain $second] >= 0} }] 1]
      if {$other < 0 || $other == $index} { continue }
      set chain [lindex $chains $other]
      set held [list $flop $second]
      foreach stage $chain {
        if {[regexp $first_stage_pattern [string map {\\ ""} [$stage getName]]]} {
          lappend held [scan::second_stage $stage]
        }
      }
      set order $chain
      if {$other < $index} { set order [lreverse $chain] }
      set swap ""
      foreach candidate $order {
        if {$candidate ni $held && ![regexp $first_stage_pattern [string map {\\ ""} [$candidate getName]]]} {
          set swap $candidate
          break
        }
      }
      if {$swap eq ""} { error "scan: no flop to trade for [$flop getName]" }
      set chain [lsearch -all -inline -not -exact $chain $swap]
      lset chains $other [linsert $chain [lsearch -exact $chain $second] $flop]
      set home [lsearch -all -inline -not -exact [lindex $chains $index] $flop]
      if {$other > $index} {
        lset chains $index [linsert $home end $swap]
      } else {
        lset chains $index [linsert $home 0 $swap]
      }
    }
  }
  return $chains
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

# Spare flip-flops stay out of the chains until a metal change puts one to use.
proc scan::spare {inst} { string match spare_* [$inst getName] }

# STITCHING
proc scan::stitch {core_chains first_stage_pattern report_file} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]] || [scan::spare $inst]} { continue }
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
    lappend chains [scan::serpentine [lrange $core $first $last]]
  }
  set chains [lmap chain [scan::join_synchronizers $chains $first_stage_pattern] {
    scan::order_synchronizers $chain $first_stage_pattern
  }]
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

# RESTITCHING BY CLOCK LEAF
# Once the tree is built, each chain is laid again so that neighbours share a clock leaf wherever they
# can. A link inside one leaf sees almost no skew and needs no hold buffer, while a link between two
# leaves can see the whole skew of the tree. The chains keep their ports, their clocks and their bands
# from north to south, and each visits its leaves in serpentine order.
proc scan::leaf_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} { error "scan: [$flop getName] has no clock net" }
  return $net
}

proc scan::pass_cell {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

# The net that feeds chain index's first SI, through the port buffer if there is one.
proc scan::head_net {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [scan::pass_cell [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} { return $net }
    set net $next
  }
  error "scan: no head net for chain $index"
}

# The pin that carries the last flop's QN towards scan_out index. The walk goes back through buffers
# only while each drives nothing but the way to the port, since repair may have put a buffer between
# the flop and the port that also drives the flop's functional loads.
proc scan::tail_pin {index} {
  set pin [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$pin getNet]
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$driver eq ""} { error "scan: scan_out\[$index\] has no driver" }
    set inst [$driver getInst]
    if {![scan::pass_cell $inst] || $loads > 1} { return $pin }
    set pin [$inst findITerm A]
  }
  error "scan: no tail pin for chain $index"
}

proc scan::order_by_leaf {flops} {
  set leaves {}
  foreach flop $flops { dict lappend leaves [[scan::leaf_of $flop] getName] $flop }
  set items {}
  dict for {leaf members} $leaves {
    set sx 0
    set sy 0
    foreach flop $members {
      lassign [scan::centre $flop] x y
      incr sx $x
      incr sy $y
    }
    lappend items [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] $members]
  }
  set order {}
  foreach members [scan::serpentine_points $items] { lappend order {*}[scan::serpentine $members] }
  return $order
}

proc scan::restitch_by_leaf {core_chains first_stage_pattern report_file} {
  set block [ord::get_db_block]
  set chain_count [expr {$core_chains + 1}]
  set heads {}
  set tails {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lappend heads [scan::head_net $index]
    lappend tails [scan::tail_pin $index]
  }

  set domains {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]] || [scan::spare $inst]} { continue }
    set port [scan::clock_port [$inst findITerm CLK]]
    if {$port eq ""} { error "scan: no clock port found for [$inst getName]" }
    dict lappend domains $port $inst
  }

  # Whole leaves go to bands from north to south, each band is ordered by leaf, and the joined order is
  # cut into equal chains, so that at most one leaf is split at each cut.
  set leaves {}
  foreach flop [dict get $domains clk_core] { dict lappend leaves [[scan::leaf_of $flop] getName] $flop }
  set keyed {}
  dict for {leaf members} $leaves {
    set sy 0
    foreach flop $members { incr sy [lindex [scan::centre $flop] 1] }
    lappend keyed [list [expr {$sy / [llength $members]}] $members]
  }
  set count [llength [dict get $domains clk_core]]
  set band {}
  set taken 0
  set band_index 0
  set order {}
  foreach item [lsort -integer -decreasing -index 0 $keyed] {
    lappend band {*}[lindex $item 1]
    incr taken [llength [lindex $item 1]]
    if {$taken >= ($band_index + 1) * $count / $core_chains} {
      lappend order {*}[scan::order_by_leaf $band]
      set band {}
      incr band_index
    }
  }
  lappend order {*}[scan::order_by_leaf $band]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [lrange $order $first $last]
  }
  set chains [lmap chain [scan::join_synchronizers $chains $first_stage_pattern] {
    scan::order_synchronizers $chain $first_stage_pattern
  }]
  lappend chains [scan::order_synchronizers [scan::order_by_leaf [dict get $domains clk_fab]] $first_stage_pattern]

  # Every SI leaves its net first, so that a buffer that fed scan inputs alone can be found and removed.
  set old_nets {}
  foreach chain $chains {
    foreach flop $chain {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} { lappend old_nets [$si getNet] }
      $si disconnect
    }
  }
  foreach tail $tails { lappend old_nets [$tail getNet] }

  set report [open $report_file w]
  set links 0
  set shared 0
  set created 0
  foreach chain $chains head $heads tail $tails index [scan::range $chain_count] {
    set previous $head
    set previous_leaf ""
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set qn [$flop findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_${index}_[incr created]"]
        $qn connect $net
      }
      set previous [$qn getNet]
      set leaf [[scan::leaf_of $flop] getName]
      if {$previous_leaf ne ""} {
        incr links
        if {$leaf eq $previous_leaf} { incr shared }
      }
      set previous_leaf $leaf
    }
    $tail disconnect
    $tail connect $previous
    set domain [expr {$index < $core_chains ? "clk_core" : "clk_fab"}]
    puts $report [format "chain %d %s %d flops first %s last %s" $index $domain [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
  close $report

  # Buffers left driving nothing, and nets left with no pin, go.
  set removed 0
  foreach net [lsort -unique $old_nets] {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $loads]} { break }
      set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
      if {![llength $drivers]} {
        odb::dbNet_destroy $net
        break
      }
      set inst [[lindex $drivers 0] getInst]
      if {![scan::pass_cell $inst] || [string match scan_en_buffer_* [$inst getName]]} { break }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  puts [format "scan: restitched %d chains, %d of %d links inside one clock leaf, %d buffers removed" \
    $chain_count $shared $links $removed]
  return $chains
}

proc scan::range {count} {
  set values {}
  for {set value 0} {$value < $count} {incr value} { lappend values $value }
  return $values
}
