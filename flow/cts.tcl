# Clock tree: register tree from the north entry, SRAM clock gates hung on it, repair at both corners

set ::stage_corners {slow fast}
source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/place/$::env(DESIGN_NAME).odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_dont_use $::env(REPAIR_DONT_USE)

# Settings of the layout tool itself
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# The platform prices clock wires at 51 ohm/um, while the tree runs on M5 (19 ohm/um) and above.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# SRAM clock gates off the clock net
# Each SRAM clock pin is driven by a clock gate of its own, which the clock net feeds. Left
# on it, the gates would stand among the register sinks and the SRAMs be clocked a gate's
# delay and a long wire after the registers that write them. We take the gates off the clock
# net for the tree and feed each one from the tree once it stands.
set block [ord::get_db_block]
set clock_port [$block findBTerm $::env(CLOCK_PORT)]
set clock_net [$clock_port getNet]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match $::env(CTS_MACRO_GATE_PATTERN) [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] ne $clock_net} {
      utl::error FLW 64 "the clock gate [$gate getName] of [$inst getName]/[[$iterm getMTerm] getName] is not on $::env(CLOCK_PORT)"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend sram_gates [list $gate $iterm $pin_x $pin_y]
  }
}
if {[llength $sram_gates] != $::env(CTS_MACRO_CLOCK_PINS)} {
  utl::error FLW 65 "found [llength $sram_gates] SRAM clock gates, want $::env(CTS_MACRO_CLOCK_PINS)"
}
foreach entry $sram_gates {
  lassign $entry gate
  if {![$gate swapMaster [[ord::get_db] findMaster $::env(CTS_MACRO_GATE)]]} {
    utl::error FLW 66 "cannot make [$gate getName] a $::env(CTS_MACRO_GATE)"
  }
  [$gate findITerm CLK] disconnect
}
utl::info FLW 60 "took [llength $sram_gates] SRAM clock gates off $::env(CLOCK_PORT) for the tree"

# Tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_slew $::env(CTS_MAX_SLEW) -max_sink_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW)

# Clock port buffer
# The tree's root stands among its sinks, far from the pin, and the port's weak outside driver
# cannot give that wire a sharp edge. A buffer beside the pin drives it instead.
set clock_box [[lindex [$clock_port getBPins] 0] getBBox]
insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $::env(CLOCK_PORT) \
  -location [list [ord::dbu_to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]] \
  -buffer_name clock_port_buffer -net_name clock_port
set clock_net [$clock_port getNet]

# Points of the ungated register tree where an SRAM clock can be tapped: every pin on a net that
# the clock reaches through buffers alone, with its place
proc tree_points {net} {
  set points {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        lappend points [list $current $iterm {*}[$inst getLocation]]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          continue
        }
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend next $below
        }
      }
    }
    set frontier $next
  }
  return $points
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The fast corner's early arrival: with both corners loaded, the least arrival at the pin
proc early_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

proc sta_pin {iterm} {
  return [get_pins -quiet [[$iterm getInst] getName]/[string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]]
}

# Each SRAM gate, and a BUFx24 behind it for the pin's 25 fF, at the nearest place to the SRAM
# pin that takes cells. A row-store pin lies at the far end of its bank channel, which has no
# rows, so its gate stands at the channel's mouth.
proc inside {box x y} {
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

proc free_point {x y} {
  set block [ord::get_db_block]
  if {![inside [$block getCoreArea] $x $y]} {
    return 0
  }
  foreach blockage [$block getBlockages] {
    if {[inside [$blockage getBBox] $x $y]} {
      return 0
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [inside [$inst getBBox] $x $y]} {
      return 0
    }
  }
  return 1
}

proc near_point {x y} {
  set block [ord::get_db_block]
  set step [ord::microns_to_dbu 1.0]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x < [$box xMin] - $step || $x > [$box xMax] + $step || $y < [$box yMin] - $step || $y > [$box yMax] + $step} {
      continue
    }
    set best ""
    foreach {px py} [list $x [expr {[$box yMin] - $step}] $x [expr {[$box yMax] + $step}] \
                          [expr {[$box xMin] - $step}] $y [expr {[$box xMax] + $step}] $y] {
      if {![free_point $px $py]} {
        continue
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  return [list $x $y]
}

set macro_buffers {}
set index 0
foreach entry $sram_gates {
  lassign $entry gate iterm pin_x pin_y
  lassign [near_point $pin_x $pin_y] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  set buffer [insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins [get_pins [$iterm getName]] \
    -location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index]
  lappend macro_buffers [$block findInst [get_full_name $buffer]]
  incr index
}
detailed_placement

# Input pins of each SRAM clock: the register file's read pins start with r, its write pins with w
set sram_inputs {}
foreach entry $sram_gates {
  lassign $entry gate iterm
  set clock_name [[$iterm getMTerm] getName]
  set inputs {}
  foreach other [[$iterm getInst] getITerms] {
    set name [[$other getMTerm] getName]
    if {[$other getNet] eq "NULL" || [$other isOutputSignal] || [string match *clk $name]} {
      continue
    }
    if {($clock_name eq "rclk" && ![string match r* $name]) || ($clock_name eq "wclk" && ![string match w* $name])} {
      continue
    }
    set pin [sta_pin $other]
    if {$pin ne ""} {
      lappend inputs $pin
    }
  }
  lappend sram_inputs $inputs
}

# Arrival aimed at for an SRAM clock: CTS_MACRO_LEAD before the mean arrival at the registers
# that write it, at the fast corner, where hold into the SRAM's 50 ps hold window binds
proc sram_aim {iterm inputs} {
  set writers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_clock]} {
      lappend writers [early_arrival $start]
    }
  }
  if {[llength $writers] == 0} {
    utl::error FLW 67 "no register writes [$iterm getName]"
  }
  return [expr {[mean $writers] - $::env(CTS_MACRO_LEAD)}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set points [lsearch -all -inline -not -index 0 [tree_points $clock_net] $clock_net]

# Feed of each gate: a buffer at the tap, which keeps the gate's clock pin and the feed wire off
# the tap net. The tap is chosen so that the arrival at the SRAM pin, estimated from the tap's
# arrival, a fixed delay through feed, gate and BUFx24, and the feed wire, comes nearest the aim.
# A net takes at most CTS_MACRO_FEEDS_PER_NET feeds.
proc choose_tap {points taken gate_x gate_y target fixed {present ""} {reach_limit ""}} {
  if {$reach_limit eq ""} {
    set reach_limit $::env(CTS_MACRO_FEED_REACH)
  }
  set best ""
  foreach point $points {
    lassign $point net iterm x y
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $::env(CTS_MACRO_FEEDS_PER_NET)} {
      continue
    }
    if {$present ne "" && [list $net $x $y] eq $present} {
      continue
    }
    set reach [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
    if {$reach > $reach_limit} {
      continue
    }
    set estimate [expr {[early_arrival [sta_pin $iterm]] + $fixed + $::env(CTS_MACRO_FEED_WIRE) * $reach}]
    set error [expr {abs($estimate - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $estimate $net $x $y]
    }
  }
  return $best
}

proc connect_feed {feed net x y} {
  set feed_input [$feed findITerm A]
  if {$net ne [$feed_input getNet]} {
    $feed_input disconnect
    $feed_input connect $net
  }
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
}

# The first feeds aim at CTS_MACRO_LEAD before the mean register arrival, with
# CTS_MACRO_FEED_DELAY as the fixed delay
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [early_arrival $pin]
  if {$arrival ne "" && $arrival < 1e6} {
    lappend register_arrivals $arrival
  }
}
set first_aim [expr {[mean $register_arrivals] - $::env(CTS_MACRO_LEAD)}]
set feeds {}
set taps {}
set taken {}
set index 0
foreach entry $sram_gates {
  lassign $entry gate
  lassign [$gate getLocation] gate_x gate_y
  set choice [choose_tap $points $taken $gate_x $gate_y $first_aim $::env(CTS_MACRO_FEED_DELAY)]
  if {$choice eq ""} {
    utl::error FLW 61 "no tree point within $::env(CTS_MACRO_FEED_REACH) um of [$gate getName]"
  }
  lassign $choice error estimate net x y
  dict incr taken [$net getName]
  [$gate findITerm CLK] connect $net
  set feed [insert_buffer -buffer_cell $::env(CTS_MACRO_FEED) -load_pins [get_pins [$gate getName]/CLK] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_clock_feed_$index -net_name sram_clock_feed_$index]
  set feed [$block findInst [get_full_name $feed]]
  lappend feeds $feed
  dict set taps $feed [list $x $y]
  incr index
}
detailed_placement

# Each later pass measures the arrival that each feed gives against the SRAM's own aim, takes the
# SRAM's fixed delay from it, and moves the feed where a better tap is estimated. The feed
# nearest its aim over all passes is kept.
set best_feeds [lrepeat [llength $feeds] ""]
for {set pass 1} {$pass <= $::env(CTS_MACRO_FEED_PASSES)} {incr pass} {
  estimate_parasitics -placement
  set taken {}
  foreach feed $feeds {
    dict incr taken [[[$feed findITerm A] getNet] getName]
  }
  set targets [lmap entry $sram_gates inputs $sram_inputs {sram_aim [lindex $entry 1] $inputs}]
  set moved 0
  set misses {}
  set new_best {}
  foreach entry $sram_gates target $targets feed $feeds best_feed $best_feeds {
    lassign $entry gate iterm
    lassign [$gate getLocation] gate_x gate_y
    set feed_input [$feed findITerm A]
    lassign [$feed getLocation] feed_x feed_y
    set reach [ord::dbu_to_microns [expr {abs($feed_x - $gate_x) + abs($feed_y - $gate_y)}]]
    set arrival [early_arrival [sta_pin $iterm]]
    set fixed [expr {$arrival - [early_arrival [sta_pin $feed_input]] - $::env(CTS_MACRO_FEED_WIRE) * $reach}]
    set error [expr {abs($arrival - $target)}]
    lappend misses [format %.1f [expr {$arrival - $target}]]
    if {$best_feed eq "" || $error < [lindex $best_feed 0]} {
      set best_feed [list $error [$feed_input getNet] {*}[dict get $taps $feed]]
    }
    lappend new_best $best_feed
    if {$pass == $::env(CTS_MACRO_FEED_PASSES) || $error <= $::env(CTS_MACRO_FEED_TOLERANCE)} {
      continue
    }
    set present_net [$feed_input getNet]
    set choice [choose_tap $points $taken $gate_x $gate_y $target $fixed [list $present_net {*}[dict get $taps $feed]]]
    if {$choice eq ""} {
      utl::error FLW 69 "no free tree point within $::env(CTS_MACRO_FEED_REACH) um of [$gate getName]"
    }
    lassign $choice estimate_error estimate net x y
    if {$estimate_error < $error} {
      dict incr taken [$present_net getName] -1
      dict incr taken [$net getName]
      connect_feed $feed $net $x $y
      dict set taps $feed [list $x $y]
      incr moved
    }
  }
  set best_feeds $new_best
  utl::info FLW 68 "SRAM clock feeds, pass $pass: arrival less aim [join $misses { }] ps; $moved moved"
  detailed_placement
  if {$moved == 0} {
    break
  }
}

foreach feed $feeds best_feed $best_feeds {
  lassign $best_feed error net x y
  connect_feed $feed $net $x $y
}
detailed_placement

# The feed, gate and buffer nets are clock nets, on a rule of twice the width and spacing
estimate_parasitics -placement
set sram_clock_nets {}
foreach entry $sram_gates target $targets feed $feeds buffer $macro_buffers {
  lassign $entry gate iterm pin_x pin_y
  lassign [$gate getLocation] gate_x gate_y
  lassign [$feed getLocation] feed_x feed_y
  utl::info FLW 62 [format "%s: aim %.1f ps, arrival %.1f ps at the fast corner; fed from %s %.1f um away, gate %.1f um from the pin" \
    [$iterm getName] $target [early_arrival [sta_pin $iterm]] [[[$feed findITerm A] getNet] getName] \
    [ord::dbu_to_microns [expr {abs($feed_x - $gate_x) + abs($feed_y - $gate_y)}]] \
    [ord::dbu_to_microns [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]]]
  if {[early_arrival [sta_pin $iterm]] > $target + $::env(CTS_MACRO_LEAD)} {
    utl::error FLW 63 "the clock of [$iterm getName] arrives after the mean arrival at the registers that write it"
  }
  foreach net [list [[$feed findITerm Y] getNet] [[$gate findITerm GCLK] getNet] [[$buffer findITerm Y] getNet]] {
    $net setSigType CLOCK
    lappend sram_clock_nets $net
  }
}

create_ndr -name sram_clock -width $::env(CTS_MACRO_WIDTH) -spacing $::env(CTS_MACRO_SPACING)
foreach net $sram_clock_nets {
  assign_ndr -ndr sram_clock -net [$net getName]
}

# North port registers
# The north inputs leave 200 ps of the cycle, and their registers stand at the pins near the
# clock entry. The tree reaches them over long wires, late against the mean register arrival at
# the fast corner and early at the slow one, which costs hold there and setup here. Each such
# register, and the clock gate of the prior port register, gets a buffer of its own beside it,
# fed from the tree point within PORT_CLOCK_FEED_REACH that brings its registers nearest their
# aim at the fast corner. A nearer tap keeps the feed's input edge sharp.
estimate_parasitics -placement
set register_mean [mean $register_arrivals]
set port_feeds {}
foreach {pattern after} $::env(PORT_CLOCK_AIMS) {
  set port_aim [expr {$register_mean + $after}]
  foreach cell [get_cells -quiet $pattern] {
    set inst [$block findInst [get_full_name $cell]]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set clock_pin [sta_pin $clock_iterm]
    set leaves {}
    foreach end [get_fanout -from $clock_pin -endpoints_only -flat] {
      if {[string match */CLK [get_full_name $end]]} {
        lappend leaves [early_arrival $end]
      }
    }
    if {[llength $leaves] == 0} {
      set leaves [list [early_arrival $clock_pin]]
    }
    set offset [expr {[mean $leaves] - [early_arrival $clock_pin]}]
    lassign [$inst getLocation] cell_x cell_y
    set choice [choose_tap $points {} $cell_x $cell_y [expr {$port_aim - $offset}] $::env(PORT_CLOCK_FEED_DELAY) \
      "" $::env(PORT_CLOCK_FEED_REACH)]
    if {$choice eq ""} {
      utl::error FLW 71 "no tree point within $::env(PORT_CLOCK_FEED_REACH) um of [$inst getName]"
    }
    lassign $choice error estimate net
    set index [llength $port_feeds]
    $clock_iterm disconnect
    $clock_iterm connect $net
    set feed [insert_buffer -buffer_cell $::env(PORT_CLOCK_FEED) -load_pins [list $clock_pin] \
      -location [list [ord::dbu_to_microns $cell_x] [ord::dbu_to_microns $cell_y]] \
      -buffer_name port_clock_feed_$index -net_name port_clock_feed_$index]
    lappend port_feeds [list $inst $offset [$block findInst [get_full_name $feed]]]
  }
}
detailed_placement
estimate_parasitics -placement
foreach entry $port_feeds {
  lassign $entry inst offset feed
  set arrival [expr {[early_arrival [sta_pin [$inst findITerm CLK]]] + $offset}]
  utl::info FLW 72 [format "%s: fed by %s, %.1f ps after the mean at the fast corner" \
    [$inst getName] [$feed getName] [expr {$arrival - $register_mean}]]
}

# Tree buffers that the feeds left without a load go, down the tree and up again
set unloaded 1
while {$unloaded > 0} {
  set unloaded 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr unloaded
    }
  }
  if {$unloaded > 0} {
    utl::info FLW 75 "$unloaded tree buffers without a load removed"
  }
}
utl::info FLW 73 "[llength $port_feeds] north port registers and gates have a clock feed of their own"

# Scan chains in the order of the clock leaves
source flow/scan_restitch.tcl
detailed_placement

set_propagated_clock [all_clocks]
repair_clock_nets

# Port budgets now count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Port registers in SLVT
# A register that takes a port has its whole budget in the port's window, and the scan flop's
# setup time at the slow corner is 30 to 34 ps in RVT against 13 to 16 ps in SLVT. They are
# kept from repair, which otherwise takes them back to RVT where setup has room and hold has not.
set port_flops 0
foreach pattern $::env(PORT_REGISTERS) {
  foreach cell [get_cells -quiet -filter "ref_name =~ SDFH*" $pattern] {
    set inst [$block findInst [get_full_name $cell]]
    if {[regexp {^(SDFHx[0-9])_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      incr port_flops
    }
    $inst setDoNotTouch 1
  }
}
utl::info FLW 74 "$port_flops port registers made SLVT"

# Repair at both corners
# Hold is repaired once, on extracted wires after routing (the ECO stage). Repaired here on
# estimated wires as well, it padded paths that routing then made fast enough on their own.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_design
detailed_placement
check_placement
global_connect

write_db [stage_output cts $::env(DESIGN_NAME).odb]
write_def [stage_output cts $::env(DESIGN_NAME).def]

# Reports in the functional mode
read_sdc $::env(REPORT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/report_timing.tcl
