# Routing: global route with its congestion judged, repair on the global routes, fill, detailed route on M2 to M7

set ::stage_corners {slow fast}
source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/cts/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set_dont_use $::env(REPAIR_DONT_USE)

# Settings of the layout tool itself
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Global route: without -allow_congestion, overflow stops the stage here
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
global_route -verbose -congestion_report_file [stage_output route congestion.rpt]

# Repair on the global routes at both corners, then route again around the changes. Hold is left
# to the ECO stage: on the global routes the fast corner read some 1,500 hold misses that the
# extracted wires do not have, and padding them cost as many buffers.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement
global_route -verbose -guide_file [stage_output route $::env(DESIGN_NAME).guide] \
  -congestion_report_file [stage_output route congestion.rpt]

# Antennas: the kit's technology LEF has no antenna rules and the kit no diode cell, so a
# violation here would mean rules from elsewhere, which this flow cannot repair.
set antenna_nets [check_antennas]
utl::info FLW 70 "antenna violations on the global routes: $antenna_nets"
if {$antenna_nets > 0} {
  utl::error FLW 73 "$antenna_nets antenna violations and no diode cell to repair them"
}

# Fill goes in before detailed routing, so the router sees the decaps and no wire is broken later.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Detailed route
set drc_report [stage_output route drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  while {[gets $report line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $report
}
set wiring_faults [check_wiring]
utl::info FLW 71 "router DRC markers: $markers, wiring faults: $wiring_faults"

global_connect
write_db [stage_output route $::env(DESIGN_NAME).odb]
write_def [stage_output route $::env(DESIGN_NAME).def]
if {$markers > 0 || $wiring_faults > 0} {
  utl::error FLW 72 "the route leaves $markers DRC markers and $wiring_faults wiring faults"
}

# Timing on extracted wires; the DEF and database are written first, since extraction drops the router's patches
read_sdc $::env(REPORT_SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source flow/report_timing.tcl

