# Post-route ECO: repair on extracted wires, then place and route only what the repair changed

set ::stage_corners {slow fast}
source flow/setup.tcl
source flow/north_clock.tcl
read_db $::env(LAYOUT_DIR)/route/$::env(DESIGN_NAME).odb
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

set block [ord::get_db_block]
set start_time [clock seconds]

# The timer takes the extraction only through a SPEF file, read for each corner
proc read_extraction {} {
  set spef [stage_output eco $::env(DESIGN_NAME).spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::stage_corners {
    read_spef -corner $corner $spef
  }
}

# Slack of both sign-off modes and of the layout constraints, which stay loaded for the repair.
# The layout constraints leave scan_en free and so time the paths of both modes at the functional
# clock. Each mode is still timed on its own, as sign-off does, because its case analysis on
# scan_en changes what the timer sees through the clock gates.
proc record_slack {when} {
  foreach mode {func shift flow} {
    if {$mode eq "flow"} {
      read_sdc $::env(SDC_FILE)
    } else {
      read_sdc constraints/$::env(DESIGN_NAME)_$mode.sdc
    }
    set_propagated_clock [all_clocks]
    foreach corner $::stage_corners {
      set scene [sta::find_scene $corner]
      foreach {check side} {setup max hold min} {
        set ::slack($when,$mode,$corner,$check) [format "%8.1f %10.1f" \
          [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
          [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
      }
    }
  }
}

read_extraction
record_slack before

# State of the routed design, without fill
remove_fillers
array set master_before {}
array set place_before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_before($name) [[$inst getMaster] getName]
  set place_before($name) [list {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  return [lsort $pins]
}
array set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# Repair at both corners, with the global router following the edits
global_route -start_incremental

# North port feeds, before the repairs so that they see the clocks as they will stay: the clock
# tree stage chose their stages on estimated wires, and each feed now takes its master and stage on
# extracted ones (tune_north_feeds). Stages after the last one in use then go.
set branch_nets {}
for {set stage 0} {[$block findNet north_clock_$stage] ne "NULL"} {incr stage} {
  lappend branch_nets north_clock_$stage
}
set north_registers [north_registers]
lassign [mean_arrivals] early_mean late_mean
report_north_registers $north_registers $early_mean $late_mean
set swapped [tune_north_feeds $north_registers $early_mean $late_mean $branch_nets]
set last_used -1
foreach entry $north_registers {
  set last_used [expr {max($last_used, [lsearch $branch_nets [[[[north_feed $entry] findITerm A] getNet] getName]])}]
}
foreach name [lrange $branch_nets [expr {$last_used + 1}] end] {
  set net [$block findNet $name]
  odb::dbInst_destroy [[$net getFirstOutput] getInst]
  odb::dbNet_destroy $net
}
utl::info FLW 155 "$swapped north port feeds changed master or stage"

repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)


# The port registers were kept from repair since the clock tree, so that they stay SLVT; hold
# repair needs to reach their inputs.
foreach pattern $::env(PORT_REGISTERS) {
  foreach cell [get_cells -quiet -filter "ref_name =~ SDFH*" $pattern] {
    [$block findInst [get_full_name $cell]] setDoNotTouch 0
  }
}
repair_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)

# Where the aim does not fit within the setup margin, as on the north inputs, hold is repaired
# again to the margin that sign-off's reading needs, with a setup margin of its own. Those ends
# stay under the aim, and the hold report lists them.
repair_hold $::env(ECO_HOLD_FLOOR) $::env(ECO_SETUP_FLOOR)

# Ends that hold repair still leaves under the margin, where it found no room beside the register,
# get a small buffer at their input, which legalization then places, if their setup can pay for it.
# Output ports are left to the port tuning below: a small buffer there drives the port's load.
set mended 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN)] {
  set end [get_property $path endpoint]
  set setup [get_property [find_timing_paths -to $end -path_delay max] slack]
  if {$setup < $::env(ECO_MEND_SETUP) || [string first / [get_full_name $end]] < 0} {
    continue
  }
  insert_buffer -buffer_cell $::env(ECO_MEND_BUFFER) -load_pins [list $end] \
    -buffer_name hold_mend_$mended -net_name hold_mend_$mended
  incr mended
}
utl::info FLW 86 "$mended hold ends under the margin mended by a buffer at their input"


# Port paths under the hold margin or the setup floor: each buffer between the port and its
# register takes the master, among plain buffers of a few sizes and threshold voltages, judged at
# every end that the buffer reaches. Setup must keep its floor and hold the hold floor, and within
# those the master that leaves the larger shortfall smallest (hold against the margin, setup
# against the floor) is taken. A port's window is too narrow for the repair's whole buffers,
# whose delay at the slow corner is half as much again as at the fast one.
proc end_slack {end side} {
  return [get_property [find_timing_paths -to $end -path_delay $side] slack]
}

proc ends_slack {ends side} {
  return [tcl::mathfunc::min {*}[lmap end $ends {end_slack $end $side}]]
}

proc tune_score {ends} {
  set hold [ends_slack $ends min]
  set setup [ends_slack $ends max]
  if {$setup < $::env(ECO_SETUP_FLOOR) || $hold < $::env(ECO_HOLD_FLOOR)} {
    return [expr {min($setup - $::env(ECO_SETUP_FLOOR), $hold - $::env(ECO_HOLD_FLOOR))}]
  }
  return [expr {1000 + min($hold - $::env(ECO_HOLD_MARGIN), $setup - $::env(ECO_SETUP_FLOOR))}]
}

set port_ends {}
foreach {side limit} [list min $::env(ECO_HOLD_MARGIN) max $::env(ECO_SETUP_FLOOR)] {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -slack_max $limit] {
    if {[string first / [get_full_name [get_property $path startpoint]]] < 0 ||
        [string first / [get_full_name [get_property $path endpoint]]] < 0} {
      dict set port_ends [get_full_name [get_property $path endpoint]] $path
    }
  }
}

set tuned 0
dict for {end_name path} $port_ends {
  set end [get_property $path endpoint]
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      continue
    }
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst ne "NULL" && [regexp {^BUF} [[$inst getMaster] getName]] && [lsearch $buffers $inst] < 0} {
      lappend buffers $inst
    }
  }
  foreach inst $buffers {
    # A port's own buffer stays where it is: only its master changes, to one of the same width
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set original [$inst getMaster]
    set ends [get_fanout -from [get_pins [$inst getName]/Y] -endpoints_only -flat]
    set best [list [tune_score $ends] $original]
    set at_port 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
        set at_port 1
      }
    }
    foreach name $::env(ECO_TUNE_CELLS) {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        utl::error FLW 154 "no cell $name for the port input tuning"
      }
      if {$master eq $original || ($at_port && [$master getWidth] != [$original getWidth])} {
        continue
      }
      $inst swapMaster $master
      set score [tune_score $ends]
      if {$score > [lindex $best 0]} {
        set best [list $score $master]
      }
    }
    $inst swapMaster [lindex $best 1]
    $inst setDoNotTouch $kept
    if {[lindex $best 1] ne $original} {
      incr tuned
    }
  }
  utl::info FLW 152 [format "%s: hold %.1f ps, setup %.1f ps after tuning" $end_name \
    [end_slack $end min] [end_slack $end max]]
}
utl::info FLW 153 "$tuned buffers on port inputs tuned"

# Fill, detailed route of the nets without wires around those that stay, and the database
# written; returns the router's DRC markers and the wiring faults
proc fill_and_route {} {
  # Fill goes in before detailed routing, as in the route stage
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Detailed route of the changed nets around the wires that stay
  set drc_report [stage_output eco drc.rpt]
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
  utl::info FLW 85 "router DRC markers: $markers, wiring faults: $wiring_faults"
  global_connect
  write_db [stage_output eco $::env(DESIGN_NAME).odb]
  write_def [stage_output eco $::env(DESIGN_NAME).def]
  return [list $markers $wiring_faults]
}

# What the repair changed
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)]} {
    lappend added $inst
  } elseif {[[$inst getMaster] getName] ne $master_before($name)} {
    lappend resized $inst
  } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne $place_before($name)} {
    lappend moved $inst
  }
}
set removed {}
foreach name [lsort [array names master_before]] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists pins_before($name)] || [net_pins $net] ne $pins_before($name)} {
    dict set changed_nets $name $net
  }
}
set changed_cells [concat $added $resized $moved]
array set changed_names {}
foreach inst $changed_cells {
  set changed_names([$inst getName]) 1
}
utl::info FLW 80 "repair: [llength $added] cells added, [llength $resized] resized,\
  [llength $removed] removed, [llength $moved] moved, [dict size $changed_nets] nets with new pins"

set change_count [expr {[llength $changed_cells] + [llength $removed] + [dict size $changed_nets]}]
if {$change_count == 0} {
  # Nothing to place or route, so the routed database goes on as it was, fill included
  file copy -force $::env(LAYOUT_DIR)/route/$::env(DESIGN_NAME).odb [stage_output eco $::env(DESIGN_NAME).odb]
  file copy -force $::env(LAYOUT_DIR)/route/$::env(DESIGN_NAME).def [stage_output eco $::env(DESIGN_NAME).def]
  utl::info FLW 81 "the repair changed nothing; the routed database is written unchanged"
  foreach key [array names slack before,*] {
    set slack(after,[string range $key 7 end]) $slack($key)
  }
  set markers 0
  set wiring_faults 0
  set rerouted {}
  set legalized {}
} else {
  # Every other cell is locked, so that the placer moves only the cells that the repair changed
  array set place_repaired {}
  foreach inst [concat $resized $moved] {
    set place_repaired([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![info exists changed_names([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # A locked cell that moved would leave its wires behind
  set strays 0
  foreach inst $locked {
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place_before([$inst getName])} {
      incr strays
    }
  }
  if {$strays > 0} {
    utl::error FLW 82 "$strays locked cells moved in legalization"
  }
  set legalized {}
  foreach inst [concat $resized $moved] {
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place_repaired([$inst getName])} {
      lappend legalized $inst
    }
  }

  # Wires go from every net whose pins changed or moved, and the router wires them anew
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  set rerouted [lsort [dict keys $changed_nets]]
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # The kit has no antenna rules and no diode cell, as in the route stage
  set antenna_nets [check_antennas]
  if {$antenna_nets > 0} {
    utl::error FLW 84 "$antenna_nets antenna violations on the new global routes and no diode cell to repair them"
  }

  lassign [fill_and_route] markers wiring_faults

  # Extraction stops on a faulty route, which the error below reports instead
  if {$markers == 0 && $wiring_faults == 0} {
    read_extraction
    record_slack after
  }
}
set run_time [expr {[clock seconds] - $start_time}]

# Change report
set report [open [stage_output eco changes.rpt] w]
puts $report "ECO on $::env(LAYOUT_DIR)/route/$::env(DESIGN_NAME).odb, $run_time s"
puts $report "setup margin $::env(ECO_SETUP_MARGIN) ps, hold margin $::env(ECO_HOLD_MARGIN) ps"
if {$change_count == 0} {
  puts $report "no change: the routed database is written unchanged"
}
puts $report [format "cells added %d, resized %d, removed %d, moved by the repair %d, moved in legalization %d" \
  [llength $added] [llength $resized] [llength $removed] [llength $moved] [llength $legalized]]
puts $report "nets rerouted [llength $rerouted], router DRC markers $markers, wiring faults $wiring_faults"

puts $report "\n== slack (ps)"
puts $report [format "  %-6s %-6s %-7s %8s %10s %8s %10s" mode corner "" "setup" "TNS" "hold" "TNS"]
foreach mode {func shift flow} {
  foreach corner $::stage_corners {
    foreach when {before after} {
      if {[info exists slack($when,$mode,$corner,setup)]} {
        puts $report [format "  %-6s %-6s %-7s %s %s" $mode $corner $when \
          $slack($when,$mode,$corner,setup) $slack($when,$mode,$corner,hold)]
      }
    }
  }
}

puts $report "\n== cells added"
foreach inst $added {
  puts $report "  [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $report "\n== cells resized"
foreach inst $resized {
  set name [$inst getName]
  puts $report "  $name $master_before($name) -> [[$inst getMaster] getName]"
}
puts $report "\n== cells removed"
foreach name $removed {
  puts $report "  $name $master_before($name)"
}
puts $report "\n== cells moved by the repair or in legalization"
foreach inst [lsort -unique [concat $moved $legalized]] {
  set name [$inst getName]
  puts $report "  $name [lrange $place_before($name) 0 1] -> [$inst getLocation]"
}
puts $report "\n== nets rerouted"
foreach name $rerouted {
  puts $report "  $name"
}
close $report
utl::info FLW 83 "ECO: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed,\
  [llength $rerouted] nets rerouted, $run_time s"

if {$markers > 0 || $wiring_faults > 0} {
  utl::error FLW 86 "the ECO route leaves $markers DRC markers and $wiring_faults wiring faults"
}

# Timing reports of the functional mode on the final extraction
read_sdc $::env(REPORT_SDC_FILE)
set_propagated_clock [all_clocks]
source flow/report_timing.tcl
