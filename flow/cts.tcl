# Clock tree: register tree from the north entry, SRAM clocks hung on it, repair at both corners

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

# SRAM clock pins off the clock net
# Left on it, the tree builder gives the SRAMs a tree of their own, which clocks them well
# ahead of the registers and costs hundreds of hold buffers. We hang them on the register
# tree once it stands.
set block [ord::get_db_block]
set clock_port [$block findBTerm $::env(CLOCK_PORT)]
set clock_net [$clock_port getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
utl::info FLW 60 "took [llength $macro_clock_pins] SRAM clock pins off $::env(CLOCK_PORT) for the tree"

# Tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_slew $::env(CTS_MAX_SLEW) -max_sink_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW)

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

proc net_distance {locations x y} {
  set best ""
  foreach location $locations {
    lassign $location ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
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

# Each SRAM gets a clock buffer of its own. The buffer goes to the nearest legal place from the
# clock pin, which for most banks is the edge of the centre band 50 um away, and only then takes
# the nearest net above the leaves, so both of its wires stay short.
set parent_locations {}
foreach net $parents {
  dict set parent_locations $net [lmap iterm [$net getITerms] {[$iterm getInst] getLocation}]
}
set macro_pins_by_inst {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins_by_inst [[$iterm getInst] getName] $iterm
}
set macro_buffers {}
set index 0
dict for {inst_name iterms} $macro_pins_by_inst {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  # insert_buffer takes pins of one net, so the SRAM's pins join a tap net until it is fed properly
  set pin_names {}
  foreach iterm $iterms {
    $iterm connect [lindex $parents 0]
    lappend pin_names [$iterm getName]
  }
  lappend macro_buffers [insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins [get_pins $pin_names] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index]
  incr index
}
detailed_placement

foreach buffer $macro_buffers {
  set inst [$block findInst [get_full_name $buffer]]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach net $parents {
    set distance [net_distance [dict get $parent_locations $net] $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set input [$inst findITerm A]
  $input disconnect
  $input connect $best
  utl::info FLW 62 [format "%s at %.1f %.1f, fed from %s %.1f um away" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# The wire from each buffer to its SRAM runs some 50 um over the macro, so it gets double width
# and spacing to keep the slew at the clock pin under the limit.
create_ndr -name sram_clock -width $::env(CTS_MACRO_WIDTH) -spacing $::env(CTS_MACRO_SPACING)
foreach buffer $macro_buffers {
  set inst [$block findInst [get_full_name $buffer]]
  assign_ndr -ndr sram_clock -net [[[$inst findITerm Y] getNet] getName]
}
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
