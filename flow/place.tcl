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
# port right at the edge needs about 15 ps of padding at the fast corner. The west edge's
# registers do, and the delay cell gives it; the north and east inputs keep a plain buffer,
# since the north budget leaves only 283 ps of the cycle and hold repair pads the few paths
# there that need it.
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

# Global placement
if {$::env(TIMING_DRIVEN)} {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
} else {
  global_placement -density $::env(PLACE_DENSITY)
}

source flow/scan_stitch.tcl

# Spares come after the stitching, so that no chain takes them, and before legalization
source flow/spares.tcl

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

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
