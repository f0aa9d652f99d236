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
# delay and a long weak wire after the registers. We take the gates off the clock net for the
# tree and hang each on a tap net once the tree stands, with a strong buffer behind it.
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

# Nets one level above the ungated leaves: each drives a buffer whose net reaches register clock pins
# without a clock gate.
proc leaf_parent_nets {net} {
  set parents {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          set below [$output getNet]
          lappend next $below
          foreach load [$below getITerms] {
            if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
              dict set parents [$current getName] $current
              break
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $parents]
}

# SRAM clocks are fed from nets a set number of levels above the ungated leaves
set parents [leaf_parent_nets $clock_net]
for {set level 1} {$level < $::env(CTS_MACRO_TAP_LEVEL)} {incr level} {
  set above {}
  foreach net $parents {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        dict set above [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  set parents [dict values $above]
}
if {[llength $parents] == 0} {
  utl::error FLW 61 "the clock tree has no ungated leaves for the SRAM clocks"
}

# Each SRAM clock gate is placed beside the nearest pin of a tap net, so that its clock input
# has a short stub, and drives a buffer of its own beside it. The long wire to the SRAM is the
# buffer's, on a rule of twice the width and spacing. Where that wire is longer than
# CTS_MACRO_REPEAT_DISTANCE, a second buffer close to the SRAM pin (CTS_MACRO_REPEAT_REACH
# before it) drives the pin itself. Placed halfway, it was legalized next to the first buffer
# beside the row-store columns, and left up to 67 um of wire and 57.5 ps of slew at the pin.
proc nearest_pin {locations x y} {
  set best ""
  foreach location $locations {
    lassign $location ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $ix $iy]
    }
  }
  return $best
}

proc nearest_net {parents parent_locations x y} {
  set best ""
  foreach net $parents {
    set found [nearest_pin [dict get $parent_locations $net] $x $y]
    if {$best eq "" || [lindex $found 0] < [lindex $best 1]} {
      set best [concat [list $net] $found]
    }
  }
  return $best
}

set parent_locations {}
foreach net $parents {
  dict set parent_locations $net [lmap iterm [$net getITerms] {[$iterm getInst] getLocation}]
}
set macro_buffers {}
set index 0
foreach entry $sram_gates {
  lassign $entry gate iterm pin_x pin_y
  lassign [nearest_net $parents $parent_locations $pin_x $pin_y] net distance tap_x tap_y
  $gate setLocation $tap_x $tap_y
  $gate setPlacementStatus PLACED
  set pin_name [$iterm getName]
  lappend macro_buffers [list $gate [insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins [get_pins $pin_name] \
    -location [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index] $pin_name $pin_x $pin_y]
  incr index
}
detailed_placement

set sram_clock_nets {}
set repeaters {}
foreach entry $macro_buffers {
  lassign $entry gate buffer pin_name pin_x pin_y
  lassign [$gate getLocation] gate_x gate_y
  lassign [nearest_net $parents $parent_locations $gate_x $gate_y] best best_distance
  [$gate findITerm CLK] connect $best
  set inst [$block findInst [get_full_name $buffer]]
  lassign [$inst getLocation] x y
  set output_net [[$inst findITerm Y] getNet]
  lappend sram_clock_nets $output_net
  set reach [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  utl::info FLW 62 [format "%s at %.1f %.1f, fed from %s %.1f um away, drives %s %.1f um away" [$gate getName] \
    [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y] [$best getName] [ord::dbu_to_microns $best_distance] \
    $pin_name $reach]
  if {$reach > $::env(CTS_MACRO_REPEAT_DISTANCE)} {
    set share [expr {$::env(CTS_MACRO_REPEAT_REACH) / $reach}]
    set repeat_x [expr {round($pin_x + ($x - $pin_x) * $share)}]
    set repeat_y [expr {round($pin_y + ($y - $pin_y) * $share)}]
    set repeater [insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins [get_pins $pin_name] \
      -location [list [ord::dbu_to_microns $repeat_x] [ord::dbu_to_microns $repeat_y]] \
      -buffer_name sram_clock_repeater_$index -net_name sram_clock_$index]
    incr index
    set repeater_inst [$block findInst [get_full_name $repeater]]
    lappend sram_clock_nets [[$repeater_inst findITerm Y] getNet]
    lappend repeaters [list $repeater_inst $pin_x $pin_y]
  }
}
detailed_placement

foreach entry $repeaters {
  lassign $entry repeater_inst pin_x pin_y
  lassign [$repeater_inst getLocation] repeat_x repeat_y
  utl::info FLW 63 [format "%s placed %.1f um from its SRAM" [$repeater_inst getName] \
    [ord::dbu_to_microns [expr {abs($repeat_x - $pin_x) + abs($repeat_y - $pin_y)}]]]
}

create_ndr -name sram_clock -width $::env(CTS_MACRO_WIDTH) -spacing $::env(CTS_MACRO_SPACING)
foreach net $sram_clock_nets {
  assign_ndr -ndr sram_clock -net [$net getName]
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

# Repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Hold buffers can land on long nets, so limits are repaired once more.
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
