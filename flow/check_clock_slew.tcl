# Slew at every pin of the clock network of a routed database, at one corner and in one mode

set corner $::env(CLOCK_SLEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)
set limit $::env(CLOCK_SLEW_LIMIT)
set ::stage_corners [list $corner]
source flow/setup.tcl

set database $::env(LAYOUT_DIR)/final/$::env(DESIGN_NAME).odb
if {[info exists ::env(CLOCK_SLEW_DB)] && $::env(CLOCK_SLEW_DB) ne ""} {
  set database $::env(CLOCK_SLEW_DB)
}
if {![file readable $database]} {
  utl::error FLW 120 "cannot read the database $database"
}
read_db $database

set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_$mode.sdc
set_propagated_clock [all_clocks]

# Extracted parasitics
source $::env(RC_TCL)
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)
file mkdir $::env(CLOCK_SLEW_DIR)
set spef $::env(CLOCK_SLEW_DIR)/${corner}_$mode.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
file delete $spef

# Pins of the clock network, keyed by full name
# The database marks the nets of the tree as clock nets, and the timer traces the network from
# clk through buffers and gates. SRAM and register clock pins come from the timer as well, so
# that a pin hung on the tree after it was built is not missed.
set clock_pins {}
proc add_clock_pin {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  dict set ::clock_pins [get_full_name $pin] [list $pin $cell]
}
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach pin [get_pins -of_objects [sta::db_net_to_sta $net]] {
    add_clock_pin $pin
  }
  foreach bterm [$net getBTerms] {
    set port [get_ports -quiet [$bterm getName]]
    if {$port eq ""} {
      utl::error FLW 121 "the timer has no port [$bterm getName]"
    }
    dict set clock_pins [get_full_name $port] [list $port port]
  }
}
foreach pin [concat [get_pins -of_objects [sta::find_all_clk_nets]] [all_registers -clock_pins]] {
  add_clock_pin $pin
}
if {[dict size $clock_pins] == 0} {
  utl::error FLW 122 "no clock network pins in $database"
}

# Every driver of the network must carry extracted wires, or its slews would be too small.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set lines [split [string trim $annotation] "\n"]
if {![regexp {^Found ([0-9]+) unannotated drivers\.$} [lindex $lines 0] -> unannotated]} {
  utl::error FLW 123 "unexpected parasitic annotation report: [lindex $lines 0]"
}
set bare {}
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {[dict exists $clock_pins $name]} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  utl::error FLW 124 "clock network drivers without parasitics: [join $bare {, }]"
}

# Slew at each pin
set register_pins [llength [all_registers -clock_pins]]
set measured {}
set worst_slew 0.0
set worst_name ""
set over {}
set unmeasured {}
dict for {name entry} $clock_pins {
  lassign $entry pin cell
  set slew [get_property $pin slew_max]
  if {$slew <= 0.0} {
    lappend unmeasured $name
    continue
  }
  lappend measured [list "$name ($cell)" $slew]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_name "$name ($cell)"
  }
  if {$slew > $limit} {
    lappend over [list "$name ($cell)" $slew]
  }
}
if {[llength $unmeasured] > 0} {
  utl::error FLW 125 "[llength $unmeasured] clock network pins have no slew, first [lindex $unmeasured 0]"
}

puts [format "clock slew %s/%s: %d pins (%d register and SRAM clock pins), worst %.1f ps at %s, %d over %s ps" \
  $corner $mode [dict size $clock_pins] $register_pins $worst_slew $worst_name [llength $over] $limit]
foreach entry [lsort -real -decreasing -index 1 $over] {
  lassign $entry name slew
  puts [format "  over %6.1f ps  %s" $slew $name]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $measured] 0 9] {
  lassign $entry name slew
  puts [format "  worst %6.1f ps  %s" $slew $name]
}

if {[llength $over] > 0} {
  utl::error FLW 126 "[llength $over] clock network pins over $limit ps at $corner/$mode"
}
