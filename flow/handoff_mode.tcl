# Constraints of one mode as they apply to the routed design, with the port budgets resolved against its tree

set mode $::env(VIEW_MODE)
source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/final/$::env(DESIGN_NAME).odb

source $::env(RC_TCL)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc [stage_output handoff $::env(DESIGN_NAME)_$mode.sdc]
