# Placement: global placement, scan stitching, repair, detailed placement and the placed reports

source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/floorplan/$::env(DESIGN_NAME).odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

buffer_ports

# Global placement
if {$::env(TIMING_DRIVEN)} {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
} else {
  global_placement -density $::env(PLACE_DENSITY)
}

source flow/scan_stitch.tcl

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Results
write_db [stage_output place $::env(DESIGN_NAME).odb]
write_def [stage_output place $::env(DESIGN_NAME).def]
write_verilog [stage_output place $::env(DESIGN_NAME).v]

source flow/report_place.tcl
