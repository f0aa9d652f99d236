# Release 1.2 on release 1.1's routed database, in metal only. The frame-start beat's bit 0
# takes the prior path's map flag: spare cells carry the flag from u_prior.using_q to the east
# output and gate the beat's bit 0 with it. No cell is added, removed, moved or resized, and
# only the nets whose pins change are routed again.
#
# Release 1.1 forms bit 0 of the value pushed into the east buffer as NAND(~res_data[0],
# ~res_tag[0]), that is res_data[0] or the frame-start tag. Release 1.2 wants
# res_tag[0] ? using_q : res_data[0], which is that same value ANDed with (~res_tag[0] | using_q):
#
#   frame_bit_n = OAI21(A1 = ~res_tag[0], A2 = using_q, B = old value)
#   frame_bit   = INV(frame_bit_n), which takes over every load of the old value
#
# using_q leaves its register inverted (QN), so a spare inverter next to it gives the true
# flag, and spare buffers repeat it on the way east.

set ::stage_corners {slow fast}
source flow/setup.tcl
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
set start_time [clock seconds]

# The timer takes the extraction only through a SPEF file, read for each corner
proc read_extraction {name} {
  set spef [stage_output eco $name.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::stage_corners {
    read_spef -corner $corner $spef
  }
}

# Worst setup and hold slack of each sign-off mode at each corner, in ps
proc record_slack {when} {
  foreach mode {func shift} {
    read_sdc constraints/$::env(DESIGN_NAME)_$mode.sdc
    set_propagated_clock [all_clocks]
    foreach corner $::stage_corners {
      set scene [sta::find_scene $corner]
      set ::slack($when,$mode,$corner) [format "%8.1f %8.1f" \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 120 "no instance $name in the base layout"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 121 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 122 "net [$net getName] has no driving cell"
}

# Follows a net back through inverters and buffers to a register, counting the inversions
proc source_register {net} {
  set inversions 0
  while 1 {
    set inst [[driver_of $net] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFFHQN* $master]} {
      # the registers have only QN, so an odd count gives the register's true value
      return [list [$inst getName] [expr {$inversions % 2}]]
    }
    if {[regexp {^INV} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list "" $inversions]
    }
    set net [pin_net $inst A]
  }
}

read_extraction base
record_slack before

# The old bit 0 and its inputs
set tail [find_inst {u_east.tail_q\[0\]$_DFF_P_}]
set flag_register [find_inst {u_prior.using_q$_DFF_P_}]
set old_bit [pin_net $tail D]
set old_gate [[driver_of $old_bit] getInst]
if {![string match NAND2* [[$old_gate getMaster] getName]]} {
  utl::error FLW 123 "bit 0 of the east push comes from [[$old_gate getMaster] getName], not a NAND2"
}
set tag_inverted ""
foreach pin {A B} {
  lassign [source_register [pin_net $old_gate $pin]] register polarity
  utl::info FLW 124 "[$old_gate getName]/$pin comes from $register with polarity $polarity"
  if {$register eq {u_pipeline.u_subpixel.res_tag\[0\]$_DFF_P_} && $polarity == 0} {
    set tag_inverted [pin_net $old_gate $pin]
  } elseif {$register ne {u_pipeline.u_subpixel.res_data\[0\]$_DFF_P_} || $polarity != 0} {
    utl::error FLW 125 "[$old_gate getName]/$pin is not the inverted result bit or frame-start tag"
  }
}
if {$tag_inverted eq ""} {
  utl::error FLW 126 "no inverted frame-start tag at [$old_gate getName]"
}
set flag_inverted [pin_net $flag_register QN]
set bit_loads {}
foreach iterm [$old_bit getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend bit_loads $iterm
  }
}

# Spare cells: unused ones still have every input on their group's tie net
proc free_spares {master_pattern} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]])} {
        set free 0
      }
    }
    if {$free && ![info exists ::taken([$inst getName])]} {
      lappend spares $inst
    }
  }
  return $spares
}

# The spare nearest to the given places, by the sum of its distances to them
proc nearest_spare {master_pattern places} {
  set best ""
  set best_distance 0
  foreach inst [free_spares $master_pattern] {
    set total 0
    foreach place $places {
      set total [expr {$total + [distance [place_of $inst] $place]}]
    }
    if {$best eq "" || $total < $best_distance} {
      set best $inst
      set best_distance $total
    }
  }
  if {$best eq ""} {
    utl::error FLW 127 "no free spare $master_pattern"
  }
  set ::taken([$best getName]) 1
  return $best
}

proc pin_places {iterms} {
  return [lmap iterm $iterms {place_of [$iterm getInst]}]
}

# The gate and inverter at the east push join the old value, the inverted tag and its loads
set east_places [pin_places [concat [driver_of $old_bit] [driver_of $tag_inverted] $bit_loads]]
set gate [nearest_spare OAI21x1* $east_places]
set east_places [pin_places [concat [list [$gate findITerm Y]] $bit_loads]]
set inverter [nearest_spare INVx1* $east_places]
set flag_start [nearest_spare INVx1* [list [place_of $flag_register]]]

# Repeaters on the way east: each next buffer is the free one that gets closest to the gate
# while staying within the repeat distance of the cell before it
set chain [list $flag_start]
set repeat_distance $::env(ECO_REPEAT_DISTANCE)
while {[distance [place_of [lindex $chain end]] [place_of $gate]] > $repeat_distance} {
  set here [place_of [lindex $chain end]]
  set left [distance $here [place_of $gate]]
  set best ""
  foreach inst [free_spares BUFx2*] {
    set step [distance $here [place_of $inst]]
    set rest [distance [place_of $inst] [place_of $gate]]
    if {$step <= $repeat_distance && $rest < $left && ($best eq "" || $rest < $best_rest)} {
      set best $inst
      set best_rest $rest
    }
  }
  if {$best eq ""} {
    utl::error FLW 128 [format "no spare buffer within %.0f um of %.1f %.1f on the way east" $repeat_distance {*}$here]
  }
  set ::taken([$best getName]) 1
  lappend chain $best
}

# The global router follows the edits from here
global_route -start_incremental

# Rewiring. A spare's inputs leave its tie net, which is held only for the edit's length.
array set tie_nets {}
proc take_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      set ::tie_nets([$net getName]) $net
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

set changed_nets [dict create]
foreach net [list $old_bit $flag_inverted $tag_inverted] {
  dict set changed_nets [$net getName] $net
}
foreach inst [concat $chain [list $gate $inverter]] {
  take_spare $inst
}

connect $flag_start A $flag_inverted
set previous $flag_start
set index 0
foreach inst [concat $chain [list $gate]] {
  if {$inst eq $flag_start} {
    continue
  }
  set net [odb::dbNet_create $block eco_prior_used_$index]
  connect $previous Y $net
  connect $inst [expr {$inst eq $gate ? "A2" : "A"}] $net
  dict set changed_nets [$net getName] $net
  set previous $inst
  incr index
}

set bit_inverted [odb::dbNet_create $block eco_frame_bit_n]
set bit [odb::dbNet_create $block eco_frame_bit]
connect $gate A1 $tag_inverted
connect $gate B $old_bit
connect $gate Y $bit_inverted
connect $inverter A $bit_inverted
connect $inverter Y $bit
foreach iterm $bit_loads {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  connect $inst $pin $bit
}
foreach net [list $bit_inverted $bit] {
  dict set changed_nets [$net getName] $net
}
foreach {name net} [array get tie_nets] {
  dict set changed_nets $name $net
}
foreach inst [concat $chain [list $gate $inverter]] {
  $inst setDoNotTouch 1
  utl::info FLW 129 [format "spare %-30s %-20s at %6.1f %6.1f" [$inst getName] [[$inst getMaster] getName] {*}[place_of $inst]]
}

# Routing of the changed nets only. Every other net's wiring is noted first, so that any wire
# that the router moved is found and reported.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire length] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
array set wiring_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
    set wiring_before([$net getName]) [wire_signature $net]
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The changed nets stay on the lower layers, where the old wires of the rewired nets lie
keep_net_layers [dict values $changed_nets] $::env(ECO_ROUTE_LAYERS)
global_route -end_incremental
set drc_report [stage_output eco drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
foreach {name net} [array get tie_nets] {
  $net setDoNotTouch 1
}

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
set moved_wires {}
foreach name [array names wiring_before] {
  set net [$block findNet $name]
  if {[wire_signature $net] ne $wiring_before($name)} {
    lappend moved_wires $name
  }
}
utl::info FLW 130 "router DRC markers: $markers, wiring faults: $wiring_faults,\
  nets routed: [dict size $changed_nets], other nets whose wires moved: [llength $moved_wires]"

write_db [stage_output eco $::env(DESIGN_NAME).odb]
write_def [stage_output eco $::env(DESIGN_NAME).def]

if {$markers > 0 || $wiring_faults > 0 || [llength $moved_wires] > 0} {
  utl::error FLW 131 "the ECO route leaves $markers DRC markers and $wiring_faults wiring faults,\
    and moved the wires of [llength $moved_wires] other nets ([lrange $moved_wires 0 9])"
}

# Timing on the patched extraction, overall and through each new wire
read_extraction patched
record_slack after
set report [open [stage_output eco changes.rpt] w]
puts $report "ECO on $::env(ECO_BASE_DB), [expr {[clock seconds] - $start_time}] s"
puts $report "cells added 0, removed 0, resized 0, moved 0; [llength [concat $chain [list $gate $inverter]]] spare cells used"
puts $report "nets rerouted [dict size $changed_nets], other nets whose wires moved 0, router DRC markers 0, wiring faults 0"

puts $report "\n== spare cells used"
puts $report [format "  %-30s %-20s %14s  %s" cell master "place (um)" "joins"]
foreach inst [concat $chain [list $gate $inverter]] {
  set joins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    # an input names its driver, an output its loads
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && ([$iterm isOutputSignal] || [$other isOutputSignal])} {
        lappend joins [format "%s/%s %.1f um" [[$other getInst] getName] [[$other getMTerm] getName] \
          [distance [place_of $inst] [place_of [$other getInst]]]]
      }
    }
  }
  puts $report [format "  %-30s %-20s %6.1f %6.1f  %s" [$inst getName] [[$inst getMaster] getName] {*}[place_of $inst] [join $joins ", "]]
}

puts $report "\n== nets rerouted (routed wire length)"
dict for {name net} $changed_nets {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
  puts $report [format "  %-34s %7.1f um  %d pins" $name $length [llength [$net getITerms]]]
}

puts $report "\n== worst slack (ps), before and after"
puts $report [format "  %-6s %-6s %-7s %8s %8s" mode corner "" setup hold]
foreach mode {func shift} {
  foreach corner $::stage_corners {
    foreach when {before after} {
      puts $report [format "  %-6s %-6s %-7s %s" $mode $corner $when $slack($when,$mode,$corner)]
    }
  }
}

# Path slack comes in the constraints' unit, ps
puts $report "\n== worst slack through each new net (ps)"
puts $report [format "  %-22s %-6s %-6s %8s %8s" net mode corner setup hold]
set new_nets [lsearch -all -inline [dict keys $changed_nets] eco_*]
foreach mode {func shift} {
  read_sdc constraints/$::env(DESIGN_NAME)_$mode.sdc
  set_propagated_clock [all_clocks]
  foreach name $new_nets {
    foreach corner $::stage_corners {
      set values {}
      foreach side {max min} {
        set paths [find_timing_paths -through [get_nets $name] -path_delay $side -corner $corner]
        lappend values [expr {[llength $paths] == 0 ? "untimed" : [format "%8.1f" [get_property [lindex $paths 0] slack]]}]
      }
      puts $report [format "  %-22s %-6s %-6s %8s %8s" $name $mode $corner {*}$values]
    }
  }
}
close $report
utl::info FLW 132 "ECO written; report in [stage_output eco changes.rpt]"
