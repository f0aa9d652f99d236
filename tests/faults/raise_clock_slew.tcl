# Plants a deliberate fault for check-clock-slew: the buffer that feeds the SRAM clock pin of largest
# slew, or its clock gate, cut to the smallest buffer

# Slow corner, functional mode, extracted as check-clock-slew does
set ::stage_corners slow
source flow/setup.tcl

set database $::env(LAYOUT_DIR)/final/$::env(DESIGN_NAME).odb
if {![file readable $database]} {
  utl::error FLW 130 "cannot read the database $database"
}
read_db $database

set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_func.sdc
set_propagated_clock [all_clocks]

source $::env(RC_TCL)
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)
close [file tempfile spef .spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
file delete $spef

# SRAM clock pin of largest slew, among the pins of the clock network as the timer traces it
set worst_pin ""
set worst_slew 0.0
foreach pin [concat [get_pins -of_objects [sta::find_all_clk_nets]] [all_registers -clock_pins]] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $pin
  }
}
if {$worst_pin eq ""} {
  utl::error FLW 131 "no SRAM clock pin with a slew in $database"
}
set pin_name [get_full_name $worst_pin]
set sram_pin [sta::sta_to_db_pin $worst_pin]
puts [format "worst SRAM clock pin %s (%s), slew %.1f ps at slow/func" \
  $pin_name [[[$sram_pin getInst] getMaster] getName] $worst_slew]

# The buffer that drives it, through its clock gate where it has one
proc clock_driver {pin_name net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  utl::error FLW 132 "no cell drives $pin_name"
}
set net [$sram_pin getNet]
set buffer [clock_driver $pin_name $net]
if {[string match ICG* [[$buffer getMaster] getName]]} {
  set gate [$buffer getName]
  set net [[$buffer findITerm CLK] getNet]
  set buffer [clock_driver "$gate/CLK" $net]
  puts "its clock gate $gate is fed by [$buffer getName]"
}
set master [$buffer getMaster]
set cell [sta::find_liberty_cell [$master getName]]
if {$cell eq "NULL" || ![$cell is_buffer]} {
  utl::error FLW 133 "[$net getName] is driven by [$buffer getName] ([$master getName]), not a buffer"
}

# Smallest buffer of the same library, leaving out the cells the flow does not use
set smallest ""
foreach candidate [[$master getLib] getMasters] {
  set name [$candidate getName]
  set candidate_cell [sta::find_liberty_cell $name]
  if {$candidate_cell eq "NULL" || ![$candidate_cell is_buffer]} {
    continue
  }
  set unused 0
  foreach pattern $::env(DONT_USE_CELLS) {
    set unused [expr {$unused || [string match $pattern $name]}]
  }
  if {$unused} {
    continue
  }
  set area [expr {[$candidate getWidth] * [$candidate getHeight]}]
  if {$smallest eq "" || $area < $smallest_area} {
    set smallest $candidate
    set smallest_area $area
  }
}
if {$smallest eq "" || [$smallest getName] eq [$master getName]} {
  utl::error FLW 134 "no buffer smaller than [$master getName] in [[$master getLib] getName]"
}
puts "cutting [$buffer getName] ([$master getName]) on net [$net getName] to [$smallest getName]"

# The small cell's pins lie elsewhere, so both nets of the buffer are routed again
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
if {![$buffer swapMaster $smallest]} {
  utl::error FLW 135 "cannot swap [$buffer getName] to [$smallest getName]"
}
foreach pin [$buffer getITerms] {
  set net [$pin getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

write_db $database
