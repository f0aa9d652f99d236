# Timing views of one corner: parasitics extracted from the routed design and a Liberty model

set corner $::env(VIEW_CORNER)
set ::stage_corners [list $corner]
source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/final/$::env(DESIGN_NAME).odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)

# The timer takes the extraction only through the SPEF file
set spef [stage_output handoff $::env(DESIGN_NAME)_$corner.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
  [stage_output handoff $::env(DESIGN_NAME)_$corner.lib]
