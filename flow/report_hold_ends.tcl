# Hold slack of listed ends on the final layout, timed as the ECO stage times it: both corners in
# one session, the stage's own extraction, the functional constraints

set ::stage_corners {slow fast}
source flow/setup.tcl
read_db $::env(HOLD_ENDS_DB)
set ::clock_tree_built 1
read_constraints

set spef $::env(HOLD_ENDS_DIR)/stage.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::stage_corners {
  read_spef -corner $corner $spef
}
read_sdc constraints/$::env(DESIGN_NAME)_func.sdc
set_propagated_clock [all_clocks]

# One line an end: pin, sign-off slack (ns), the stage's slack (ps)
set ends [open $::env(HOLD_ENDS_DIR)/ends.tsv]
set out [open $::env(HOLD_ENDS_DIR)/stage.tsv w]
set count 0
while {[gets $ends line] >= 0} {
  lassign [split $line "\t"] name signoff_slack
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 90 "end $name of the sign-off report is not in the layout"
  }
  puts $out "$name\t$signoff_slack\t[get_property $pin slack_min]"
  incr count
}
close $ends
close $out
puts "hold ends timed: $count"
