# Final views of the routed design: database, DEF, netlist and the abstract for integration

source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/eco/$::env(DESIGN_NAME).odb

write_db [stage_output final $::env(DESIGN_NAME).odb]
write_def [stage_output final $::env(DESIGN_NAME).def]
write_verilog [stage_output final $::env(DESIGN_NAME).v]
write_abstract_lef -bloat_occupied_layers [stage_output final $::env(DESIGN_NAME).lef]
report_design_area
