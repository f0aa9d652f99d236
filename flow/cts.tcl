# Clock tree: register tree from the north entry, SRAM clock gates hung on it, repair at both corners

set ::stage_corners {slow fast}
source flow/setup.tcl
source flow/north_clock.tcl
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
  place_repeater $feed
}

# A repeater halfway between each feed and its gate, so that no feed wire is longer than half the
# reach. Over the whole reach a BUFx16f edge reached 57 ps at the gate's clock pin.
proc place_repeater {feed} {
  set repeater ""
  foreach iterm [[[$feed findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set repeater [$iterm getInst]
    }
  }
  set gate_pin ""
  foreach iterm [[[$repeater findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set gate_pin $iterm
    }
  }
  lassign [$feed getLocation] feed_x feed_y
  lassign [[$gate_pin getInst] getLocation] gate_x gate_y
  $repeater setLocation [expr {($feed_x + $gate_x) / 2}] [expr {($feed_y + $gate_y) / 2}]
  $repeater setPlacementStatus PLACED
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
  insert_buffer -buffer_cell $::env(CTS_MACRO_REPEATER) -load_pins [get_pins [$gate getName]/CLK] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_clock_repeater_$index -net_name sram_clock_repeater_$index
  place_repeater $feed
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

# The best feed of each gate comes back, unless its tap net already carries
# CTS_MACRO_FEEDS_PER_NET feeds, since every feed loads its tap net: with six BUFx16f feeds on one
# net, its slew reached 73 ps at the slow corner (run N32). A feed is therefore a BUFx8, a third of
# the load, and the repeater halfway drives the rest of the wire.
set taken {}
foreach feed $feeds {
  dict incr taken [[[$feed findITerm A] getNet] getName]
}
foreach feed $feeds best_feed $best_feeds {
  lassign $best_feed error net x y
  set present [[$feed findITerm A] getNet]
  if {$net eq $present} {
    continue
  }
  if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $::env(CTS_MACRO_FEEDS_PER_NET)} {
    continue
  }
  dict incr taken [$present getName] -1
  dict incr taken [$net getName]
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
  set repeater_net [[$gate findITerm CLK] getNet]
  foreach net [list [[$feed findITerm Y] getNet] $repeater_net [[$gate findITerm GCLK] getNet] [[$buffer findITerm Y] getNet]] {
    $net setSigType CLOCK
    lappend sram_clock_nets $net
  }
}

create_ndr -name sram_clock -width $::env(CTS_MACRO_WIDTH) -spacing $::env(CTS_MACRO_SPACING)
foreach net $sram_clock_nets {
  assign_ndr -ndr sram_clock -net [$net getName]
}

# North port registers
# The north inputs leave 200 ps of the cycle, and their registers stand at the pins beside the
# clock entry. They take their clock from a branch of the entry: a chain of the tree's root
# buffer, placed by the registers in a zigzag whose steps give each stage as much wire as a
# stage of the register tree has on average. Its arrival is set by its stage count, cells and
# wire, not by the taps that the tree's draw offers, and so it follows the mean register arrival
# at both corners. Each register, and the clock gate of the prior port register, has a feed
# buffer of its own beside it, on the stage that brings it nearest its aims (PORT_CLOCK_AIMS).
estimate_parasitics -placement
set port_registers [north_registers]

# Wire of a register tree stage: the mean half perimeter of the nets on the register clock paths
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set path_stages 0
set path_wire 0
array set net_wire {}
set path_count 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  incr path_count
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    if {![info exists net_wire([$net getName])]} {
      set net_wire([$net getName]) [half_perimeter $net]
    }
    incr path_wire $net_wire([$net getName])
    incr path_stages
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}
set step [expr {$path_wire / $path_stages}]
utl::info FLW 151 [format "register clock paths: %.2f stages on average, %.1f um of net half perimeter a stage" \
  [expr {double($path_stages) / $path_count}] [ord::dbu_to_microns $step]]

# Chain from the clock entry buffer's output
set entry_buffer ""
foreach iterm [[$clock_port getNet] getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set entry_buffer [$iterm getInst]
  }
}
if {$entry_buffer eq ""} {
  utl::error FLW 76 "no buffer on $::env(CLOCK_PORT) at the clock entry"
}
set entry_net [[$entry_buffer findITerm Y] getNet]

# The zigzag is centred on the registers and stands a few rows south of them, so that every
# stage is as far from them as the next and a feed's wire does not depend on its stage
set register_x {}
set register_y {}
foreach entry $port_registers {
  lassign [[lindex $entry 0] getLocation] x y
  lappend register_x $x
  lappend register_y $y
}
set centre_x [expr {round([mean $register_x])}]
set centre_y [expr {[tcl::mathfunc::min {*}$register_y] - [ord::microns_to_dbu 3.24]}]
set branch_master [[ord::get_db] findMaster $::env(NORTH_BRANCH_BUFFER)]
set core [$block getCoreArea]
set branch {}
set input_net $entry_net
for {set stage 0} {$stage < $::env(NORTH_BRANCH_STAGES)} {incr stage} {
  set inst [odb::dbInst_create $block $branch_master north_branch_$stage]
  set net [odb::dbNet_create $block north_clock_$stage]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  set x [expr {$centre_x + ($stage % 2 == 0 ? -$step / 2 : $step / 2)}]
  set x [expr {max([$core xMin], min([$core xMax] - [$branch_master getWidth], $x))}]
  $inst setLocation $x $centre_y
  $inst setPlacementStatus PLACED
  lappend branch $inst
  set input_net $net
}

# Feeds beside the registers, still on the tree
set port_feeds {}
foreach entry $port_registers {
  set inst [lindex $entry 0]
  lassign [$inst getLocation] cell_x cell_y
  set index [llength $port_feeds]
  set feed [insert_buffer -buffer_cell $::env(PORT_CLOCK_FEED) -load_pins [list [sta_pin [$inst findITerm CLK]]] \
    -location [list [ord::dbu_to_microns $cell_x] [ord::dbu_to_microns $cell_y]] \
    -buffer_name port_clock_feed_$index -net_name port_clock_feed_$index]
  lappend port_feeds [$block findInst [get_full_name $feed]]
}
detailed_placement

# Each feed goes to the stage that brings its register nearest the aim at the fast corner, by the
# stage arrivals and the measured delay from the stage's output through the feed. Against the register tree's mean arrival, the
# branch reads NORTH_BRANCH_ESTIMATE_LEAD later on estimated wires than on extracted ones, so the
# estimate is corrected by as much. The ECO stage gives each feed its master, and may move it to a
# stage next to this one, on extracted wires.
set lead $::env(NORTH_BRANCH_ESTIMATE_LEAD)
set feed_delays [lrepeat [llength $port_feeds] $::env(PORT_CLOCK_FEED_DELAY)]
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  lassign [mean_arrivals] early_mean late_mean
  set arrivals {}
  foreach stage_inst $branch {
    set pin [sta_pin [$stage_inst findITerm Y]]
    lappend arrivals [format %.0f/%.0f [early_arrival $pin] [late_arrival $pin]]
  }
  utl::info FLW 156 [format "north branch, pass %d: mean register arrival %.1f/%.1f ps, stage arrivals %s" \
    $pass $early_mean $late_mean [join $arrivals " "]]
  set moved 0
  foreach entry $port_registers feed $port_feeds delay $feed_delays {
    lassign $entry inst early_aim late_aim early_offset
    set best ""
    foreach stage_inst $branch {
      set pin [sta_pin [$stage_inst findITerm Y]]
      set miss [expr {abs([early_arrival $pin] + $delay + $early_offset - $early_mean - $lead - $early_aim)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $stage_inst]
      }
    }
    set net [[[lindex $best 1] findITerm Y] getNet]
    utl::info FLW 157 [format "north branch, pass %d: %s to %s, feed delay %.1f ps, estimated miss %.1f ps" \
      $pass [$inst getName] [$net getName] $delay [lindex $best 0]]
    set feed_input [$feed findITerm A]
    if {[$feed_input getNet] ne $net} {
      $feed_input disconnect
      $feed_input connect $net
      incr moved
    }
  }
  estimate_parasitics -placement
  set feed_delays {}
  foreach entry $port_registers feed $port_feeds {
    set clock_pin [sta_pin [[lindex $entry 0] findITerm CLK]]
    set stage_pin [sta_pin [[[$feed findITerm A] getNet] getFirstOutput]]
    lappend feed_delays [expr {[early_arrival $clock_pin] - [early_arrival $stage_pin]}]
  }
  utl::info FLW 77 "north branch, pass $pass: $moved feeds moved to another stage"
  if {$moved == 0} {
    break
  }
}

# Stages after the last one in use go, save one that the ECO stage may take
set used 0
foreach feed $port_feeds {
  set stage [lsearch $branch [[[[$feed findITerm A] getNet] getFirstOutput] getInst]]
  set used [expr {min([llength $branch], max($used, $stage + 2))}]
}
foreach stage_inst [lrange $branch $used end] {
  set net [[$stage_inst findITerm Y] getNet]
  odb::dbInst_destroy $stage_inst
  odb::dbNet_destroy $net
}
set branch [lrange $branch 0 [expr {$used - 1}]]
detailed_placement

# Each register against its aims on estimated wires: the ECO stage tunes the feeds again on
# extracted ones, and the hand-off's insertion report judges them
estimate_parasitics -placement
lassign [mean_arrivals] early_mean late_mean
set worst [report_north_registers $port_registers $early_mean $late_mean]
set last_pin [sta_pin [[lindex $branch end] findITerm Y]]
utl::info FLW 150 [format "mean register arrival %.1f ps at the fast corner and %.1f ps at the slow; branch of %d stages, its end at %.1f and %.1f ps; worst miss %.1f ps" \
  $early_mean $late_mean [llength $branch] [early_arrival $last_pin] [late_arrival $last_pin] $worst]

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
