# Clock arrivals of the north port registers against their aims, for the clock tree and ECO stages

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# With both corners loaded, the least arrival at a pin is the fast corner's and the greatest the
# slow corner's
proc early_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc sta_pin {iterm} {
  return [get_pins -quiet [[$iterm getInst] getName]/[string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]]
}

proc mean_arrivals {} {
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins] {
    set arrival [early_arrival $pin]
    if {$arrival ne "" && $arrival < 1e6} {
      lappend early $arrival
      lappend late [late_arrival $pin]
    }
  }
  return [list [mean $early] [mean $late]]
}

# Each register or gate of PORT_CLOCK_AIMS with its aims at the fast and slow corners, and for a
# gate the delay from its clock pin to the mean of its registers at each corner
proc north_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach {pattern early_aim late_aim} $::env(PORT_CLOCK_AIMS) {
    foreach cell [get_cells -quiet $pattern] {
      set inst [$block findInst [get_full_name $cell]]
      set clock_iterm [$inst findITerm CLK]
      if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        continue
      }
      set clock_pin [sta_pin $clock_iterm]
      set early_leaves {}
      set late_leaves {}
      foreach end [get_fanout -from $clock_pin -endpoints_only -flat] {
        if {[string match */CLK [get_full_name $end]]} {
          lappend early_leaves [early_arrival $end]
          lappend late_leaves [late_arrival $end]
        }
      }
      set early_offset 0.0
      set late_offset 0.0
      if {[llength $early_leaves] > 0} {
        set early_offset [expr {[mean $early_leaves] - [early_arrival $clock_pin]}]
        set late_offset [expr {[mean $late_leaves] - [late_arrival $clock_pin]}]
      }
      lappend found [list $inst $early_aim $late_aim $early_offset $late_offset]
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 71 "no north port register matches PORT_CLOCK_AIMS"
  }
  return $found
}

# Miss of a register at both corners: the arrival at its registers less the mean register
# arrival less its aim, and the larger of the two in size
proc register_miss {entry early_mean late_mean} {
  lassign $entry inst early_aim late_aim early_offset late_offset
  set clock_pin [sta_pin [$inst findITerm CLK]]
  set early_miss [expr {[early_arrival $clock_pin] + $early_offset - $early_mean - $early_aim}]
  set late_miss [expr {[late_arrival $clock_pin] + $late_offset - $late_mean - $late_aim}]
  return [list [expr {max(abs($early_miss), abs($late_miss))}] $early_miss $late_miss]
}

# The feed buffer that drives a register's clock pin
proc north_feed {entry} {
  return [[[[[lindex $entry 0] findITerm CLK] getNet] getFirstOutput] getInst]
}

# Each feed takes the master among PORT_CLOCK_FEEDS, and with the branch's stage nets given also
# the stage among its own and the two next to it, that brings its register nearest the aims at the
# worse of the two corners; returns the number of feeds changed. A master is judged where the feed
# stands. A new pin on another stage's net has no extracted wire yet, so another stage is judged
# by the difference of the two stages' output arrivals, which the zigzag keeps equally far from
# the registers, and is taken only when it comes NORTH_BRANCH_MOVE_MARGIN nearer, since that
# judgement is the less exact (it missed by 6 ps in run N24).
proc tune_north_feeds {entries early_mean late_mean {stages {}}} {
  set block [ord::get_db_block]
  set changed 0
  foreach entry $entries {
    set inst [lindex $entry 0]
    set feed [north_feed $entry]
    set feed_input [$feed findITerm A]
    set net [$feed_input getNet]
    set original [$feed getMaster]

    set candidates [list [list $net 0.0 0.0]]
    set position [lsearch $stages [$net getName]]
    if {$position >= 0} {
      set here [sta_pin [$net getFirstOutput]]
      foreach neighbour [list [expr {$position - 1}] [expr {$position + 1}]] {
        if {$neighbour < 0 || $neighbour >= [llength $stages]} {
          continue
        }
        set other [$block findNet [lindex $stages $neighbour]]
        set there [sta_pin [$other getFirstOutput]]
        lappend candidates [list $other [expr {[early_arrival $there] - [early_arrival $here]}] \
          [expr {[late_arrival $there] - [late_arrival $here]}]]
      }
    }

    set nearest ""
    foreach name $::env(PORT_CLOCK_FEEDS) {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        utl::error FLW 79 "no cell $name for the north port feeds"
      }
      $feed swapMaster $master
      lassign [register_miss $entry $early_mean $late_mean] - early_miss late_miss
      foreach candidate $candidates {
        lassign $candidate stage_net early_step late_step
        set early [expr {$early_miss + $early_step}]
        set late [expr {$late_miss + $late_step}]
        set miss [expr {max(abs($early), abs($late))}]
        set judged [expr {$stage_net eq $net ? $miss : $miss + $::env(NORTH_BRANCH_MOVE_MARGIN)}]
        if {$nearest eq "" || $judged < [lindex $nearest 0]} {
          set nearest [list $judged $master $stage_net $early $late]
        }
      }
    }
    lassign $nearest miss master stage_net early_miss late_miss
    utl::info FLW 158 [format "%s: %s from %s, %+.1f ps from its aim at the fast corner, %+.1f ps at the slow corner" \
      [$inst getName] [$master getName] [$stage_net getName] $early_miss $late_miss]
    $feed swapMaster $master
    if {$stage_net ne $net} {
      $feed_input disconnect
      $feed_input connect $stage_net
    }
    if {$master ne $original || $stage_net ne $net} {
      incr changed
    }
  }
  return $changed
}

# One line for each register, and the worst miss
proc report_north_registers {entries early_mean late_mean} {
  set worst 0.0
  foreach entry $entries {
    lassign [register_miss $entry $early_mean $late_mean] miss early_miss late_miss
    set feed [north_feed $entry]
    utl::info FLW 72 [format "%s: fed by %s (%s) from %s, %+.1f ps from its aim at the fast corner, %+.1f ps at the slow corner" \
      [[lindex $entry 0] getName] [$feed getName] [[$feed getMaster] getName] \
      [[[$feed findITerm A] getNet] getName] $early_miss $late_miss]
    set worst [expr {max($worst, $miss)}]
  }
  return $worst
}
