# Scan chains ordered by clock leaf once the tree stands
#
# A scan input is driven straight from the previous flop, so any skew between the two clocks
# comes out of its hold slack. Each chain keeps its flops and its ends, and walks them leaf net
# by leaf net, so that only the steps between leaves cross a skew. The leaves are taken from the
# latest clock to the earliest, so that a step between them goes to an earlier clock, which
# costs no hold slack; leaves within SCAN_ARRIVAL_STEP ps of each other are walked by distance.

set block [ord::get_db_block]

proc pass_through {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Scan inputs reached from a net through buffers and inverters, and the scan output buffer if reached
proc scan_loads {net out_buffer} {
  set flops {}
  set tail 0
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set current [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $out_buffer} {
        set tail 1
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[pass_through $inst] && [[$iterm getMTerm] getName] eq "A"} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return [list $flops $tail]
}

# Greedy walk over points from a start, each step to the nearest one left
proc nearest_walk {items start} {
  set order {}
  set here $start
  while {[llength $items] > 0} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $items]} {incr i} {
      set d [distance $here [lindex $items $i 1]]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set here [lindex $item 1]
    set items [lreplace $items $best $best]
  }
  return [list $order $here]
}

set crossings_before 0
set crossings_after 0
set dropped 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]

  # Present order
  set order {}
  set start_net $in_net
  set net $in_net
  while {1} {
    lassign [scan_loads $net $out_buffer] flops tail
    if {[llength $flops] == 0 && $tail} {
      break
    }
    if {[llength $flops] != 1} {
      utl::error FLW 80 "chain $chain breaks after [llength $order] flops ([llength $flops] scan inputs follow)"
    }
    set flop [lindex $flops 0]
    if {[llength $order] == 0} {
      set start_net [[$flop findITerm SI] getNet]
    }
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }

  # Leaves, walked from the leaf of the head flop, with the leaf of the tail kept for last. The
  # head flop stays first, so the wire from the scan input port keeps its length.
  set leaves {}
  foreach flop $order {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set head [lindex $order 0]
  set head_leaf [[[$head findITerm CLK] getNet] getName]
  set tail_leaf [[[[lindex $order end] findITerm CLK] getNet] getName]
  set items {}
  dict for {leaf members} $leaves {
    if {$leaf eq $head_leaf || $leaf eq $tail_leaf} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend items [list $leaf [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]]
  }
  set head_members [lsearch -all -inline -not -exact [dict get $leaves $head_leaf] $head]
  set items_head {}
  foreach flop $head_members {
    lappend items_head [list $flop [centre $flop]]
  }
  lassign [nearest_walk $items_head [centre $head]] new_order here
  set new_order [concat [list $head] $new_order]
  set bands {}
  foreach item $items {
    set first [lindex [dict get $leaves [lindex $item 0]] 0]
    set arrival [get_property [get_pins [$first getName]/CLK] arrival_min_rise]
    dict lappend bands [expr {int(floor($arrival / $::env(SCAN_ARRIVAL_STEP)))}] $item
  }
  set leaf_order {}
  set leaf_here $here
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    lassign [nearest_walk [dict get $bands $band] $leaf_here] band_order leaf_here
    set leaf_order [concat $leaf_order $band_order]
  }
  if {$tail_leaf ne $head_leaf} {
    lappend leaf_order $tail_leaf
  }
  foreach leaf $leaf_order {
    set items {}
    foreach flop [dict get $leaves $leaf] {
      lappend items [list $flop [centre $flop]]
    }
    lassign [nearest_walk $items $here] members here
    set new_order [concat $new_order $members]
  }

  # Count steps that change leaf, before and after
  foreach {list counter} [list $order crossings_before $new_order crossings_after] {
    set previous ""
    foreach flop $list {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr $counter
      }
      set previous $leaf
    }
  }

  # Stitch again: each scan input from the previous flop's output, the first from the chain's input
  set old_nets {}
  foreach flop $order {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set out_input [$out_buffer findITerm A]
  lappend old_nets [$out_input getNet]
  $out_input disconnect
  set net $start_net
  foreach flop $new_order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $out_input connect $net
  lassign [centre [lindex $new_order end]] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED

  # Buffers and inverters left without loads on the old scan paths
  set frontier $old_nets
  while {[llength $frontier] > 0} {
    set current [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$current eq "NULL" || [llength [$current getBTerms]] > 0} {
      continue
    }
    set loaded 0
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    set driver [$current getFirstOutput]
    if {$driver eq "NULL" || ![pass_through [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $current
    incr dropped
    lappend frontier $input_net
  }
}
utl::info FLW 81 "scan steps between clock leaves: $crossings_before before, $crossings_after after; $dropped scan path buffers dropped"
