# Placement: global placement, scan stitching, repair, detailed placement and the placed reports

source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/floorplan/$::env(DESIGN_NAME).odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock inverters stay for the clock tree: with only a plain buffer at scan_en, placement's
# repair built the enable's tree from CKINVDCx20 cells.
set_dont_use $::env(REPAIR_DONT_USE)

# Port buffers: outputs get the smallest strong buffer, inputs a delay cell where hold needs it.
# An input's minimum delay of 0 counts from the mean clock arrival, so a register that takes a
# port right at the edge needs about 15 ps of padding at the fast corner. The west edge's data
# registers do, and the delay cell gives it; desc_valid and the north and east inputs keep a
# plain buffer, since they reach their registers through logic that the delay cell's 100 ps
# would not fit beside, and hold repair pads the few paths there that need it.
buffer_ports -outputs
unset_dont_use $::env(PORT_INPUT_BUFFER)
buffer_ports -inputs -buffer_cell $::env(PORT_INPUT_BUFFER)
set_dont_use $::env(PORT_INPUT_BUFFER)

set plain_master [[ord::get_db] findMaster $::env(PORT_PLAIN_BUFFER)]
set plain_count 0
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] ne "INPUT" || [string match $::env(PORT_DELAY_INPUTS) [$port getName]]} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(PORT_INPUT_BUFFER)} {
      $inst swapMaster $plain_master
      incr plain_count
    }
  }
}
utl::info FLW 46 "$plain_count input ports outside $::env(PORT_DELAY_INPUTS) have a plain buffer"

# Each input's buffer keeps its port net to itself through every repair, and stands at its pin.
# Left free, placement drew some of them toward far registers and its timing-driven repair
# rebuffered those port nets, so the ports drove long nets that the block's timing model, which
# sees only a pin capacitance, could not follow within 3 ps (runs R26 and V17, on desc_data,
# desc_valid and cmap_ready). At the pin the buffer drives the long net instead, and repair,
# hold repair included, works behind it.
proc input_port_buffers {} {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$port getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in [list $::env(PORT_INPUT_BUFFER) $::env(PORT_PLAIN_BUFFER)]} {
        lappend found [list $port $inst]
      }
    }
  }
  return $found
}

foreach pair [input_port_buffers] {
  lassign $pair port inst
  $inst setDoNotTouch 1
  [$port getNet] setDoNotTouch 1
}

# Port registers: a register that takes a north or east input through a few gates, or drives
# an output, stands at its port's pin and is held there through global placement, so that the
# gates between them are drawn to the pin too. The north budget leaves 200 ps of the cycle,
# which a wire across the die would take alone.
proc port_of {cell} {
  set ports {}
  foreach from [get_fanin -to [get_pins [get_full_name $cell]/D] -startpoints_only] {
    if {[string first / [get_full_name $from]] < 0} {
      lappend ports [get_full_name $from]
    }
  }
  if {$ports eq ""} {
    foreach to [get_fanout -from [get_pins [get_full_name $cell]/QN] -endpoints_only] {
      if {[string first / [get_full_name $to]] < 0} {
        lappend ports [get_full_name $to]
      }
    }
  }
  return [lsort -unique $ports]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set port_registers {}
foreach pattern $::env(PORT_REGISTERS) {
  foreach cell [get_cells -quiet -filter "ref_name =~ *DF*" $pattern] {
    set ports [port_of $cell]
    if {$ports eq ""} {
      utl::error FLW 48 "port register [get_full_name $cell] reaches no port"
    }
    set box [[lindex [[$block findBTerm [lindex $ports 0]] getBPins] 0] getBBox]
    set inst [$block findInst [get_full_name $cell]]
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend port_registers $inst
  }
}
utl::info FLW 49 "[llength $port_registers] port registers held at their pins for global placement"

# Global placement
if {$::env(TIMING_DRIVEN)} {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
} else {
  global_placement -density $::env(PLACE_DENSITY)
}

foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}

source flow/scan_stitch.tcl

set pinned 0
foreach pair [input_port_buffers] {
  lassign $pair port inst
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  incr pinned
}
utl::info FLW 47 "$pinned input buffers at their pins, kept from repair with their port nets"

# Spares come after the stitching, so that no chain takes them, and before legalization
source flow/spares.tcl

# Repair and legalization. Setup is repaired here on ideal clocks and again after the tree, so
# that the placed timing judges the netlist and not its first sizes.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

# Delay cells fixed beside their pins
# The setup repair after the clock tree moves cells, dont_touch ones too, even on paths that
# meet. In run R28 it took 70 of the west delay cells 10 to 32 um east to the registers that
# they feed, on paths with 47 ps of slack or more, so those ports drove the long wires instead.
foreach pair [input_port_buffers] {
  lassign $pair port inst
  if {[[$inst getMaster] getName] eq $::env(PORT_INPUT_BUFFER)} {
    $inst setPlacementStatus FIRM
  }
}

# Supplies of the cells that placement added, and gaps in the constraints
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  utl::error FLW 50 "$open_supplies supply pins are unconnected"
}
if {![check_setup -verbose]} {
  utl::error FLW 51 "the constraints leave endpoints, ports or clocks untimed"
}

# Results
write_db [stage_output place $::env(DESIGN_NAME).odb]
write_def [stage_output place $::env(DESIGN_NAME).def]
write_verilog [stage_output place $::env(DESIGN_NAME).v]

source flow/report_place.tcl
