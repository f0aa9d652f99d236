# Placed reports: area, slack by path group in the functional mode, and the congestion at the bank channels

read_sdc $::env(REPORT_SDC_FILE)
report_design_area
report_worst_slack -max
report_tns
report_wns

proc report_group {title args} {
  puts "\n== $title"
  if {[catch {report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance} -digits 1 {*}$args} message]} {
    puts "no path: $message"
  }
}

proc cells_like {patterns} {
  set found {}
  foreach pattern $patterns {
    set found [concat $found [get_cells -quiet $pattern]]
  }
  return $found
}

set banks [get_cells -quiet -filter "ref_name == fakeram7_64x256" *]
set span [cells_like $::env(REPORT_SPAN_CELLS)]
set comparators [cells_like $::env(REPORT_COMPARATOR_CELLS)]
set window [cells_like $::env(REPORT_WINDOW_CELLS)]
set left [cells_like $::env(REPORT_LEFT_CELLS)]
set stall [cells_like $::env(REPORT_STALL_CELLS)]
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA"]

report_group "overall"
report_group "row-store read (S1)" -from $banks
report_group "set select to window alignment (S1 to S2)" -from $span -to $window
report_group "bank to comparator fanout" -from $window -to $comparators
report_group "left descriptor fanout" -from $left -to $comparators
report_group "stall to the gate enables" -from $stall -to $gate_enables
report_group "input ports" -from [all_inputs]

# Input buffers by cell: how many are fixed, how many stand more than 10 um from their pin, and
# the farthest, measured between the centres of pin and cell
set buffer_stats {}
foreach pair [input_port_buffers] {
  lassign $pair port inst
  set master [[$inst getMaster] getName]
  if {![dict exists $buffer_stats $master]} {
    dict set buffer_stats $master {0 0 0 0 ""}
  }
  lassign [dict get $buffer_stats $master] count fixed far farthest farthest_port
  set pin [[lindex [$port getBPins] 0] getBBox]
  set cell [$inst getBBox]
  set distance [ord::dbu_to_microns [expr {(abs([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) \
    + abs([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax])) / 2}]]
  incr count
  if {[$inst isFixed]} {
    incr fixed
  }
  if {$distance > 10} {
    incr far
  }
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_port [$port getName]
  }
  dict set buffer_stats $master [list $count $fixed $far $farthest $farthest_port]
}
puts "\n== input buffers (distance to the pin, um)"
dict for {master stats} $buffer_stats {
  puts [format "  %-22s %4d cells, %4d fixed, %3d beyond 10 um, farthest %5.1f (%s)" $master {*}$stats]
}

# Weak-match marks: the header's cost limit to its per-frame copy, the compare into the S6 marks,
# and the marks into the east buffer, with where their registers stand
set limit_cells [cells_like {limit_q* *frame_limit_q*}]
set mark_cells [cells_like {*operand_mark* *digit_mark* *res_mark*}]
report_group "cost limit to its per-frame copy" -from [cells_like {limit_q*}] -to [cells_like {*frame_limit_q*}]
report_group "best cost and limit to the marks (S5 to S6)" -to [cells_like {*operand_mark*}]
report_group "marks to the east buffer" -from [cells_like {*res_mark*}]
puts "\n== weak-match registers (um)"
foreach cell [concat $limit_cells $mark_cells] {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  set box [$inst getBBox]
  puts [format "  %-48s %7.1f %7.1f" [get_full_name $cell] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
report_group "output ports" -to [all_outputs]

# Congestion: a trial global route, then the nets through each bank channel against its vertical tracks
set guide_file [stage_output place $::env(DESIGN_NAME).guide]
global_route -verbose -allow_congestion -guide_file $guide_file \
  -congestion_report_file [stage_output place congestion.rpt]

set block [ord::get_db_block]
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMax]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  lappend channels [list [$inst getName] $x0 [expr {$x0 + $::env(BANK_CHANNEL)}] [expr {($y0 + $y1) / 2.0}]]
}

set vertical_layers {}
set tracks 0
foreach layer_name {M3 M5 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  dict set vertical_layers $layer_name 1
  set tracks [expr {$tracks + int($::env(BANK_CHANNEL) / [ord::dbu_to_microns [$layer getPitch]])}]
}

# A net crosses a channel where one of its vertical guides spans the bank's middle inside it.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set crossing {}
set guides [open $guide_file]
set net ""
while {[gets $guides line] >= 0} {
  if {[llength $line] == 1 && $line ne "(" && $line ne ")"} {
    set net $line
    continue
  }
  if {[llength $line] != 5 || ![dict exists $vertical_layers [lindex $line 4]]} {
    continue
  }
  lassign $line gx0 gy0 gx1 gy1
  foreach channel $channels {
    lassign $channel name cx0 cx1 cy
    if {$gx1 > $cx0 * $dbu && $gx0 < $cx1 * $dbu && $gy0 <= $cy * $dbu && $gy1 >= $cy * $dbu} {
      dict set crossing $name $net 1
    }
  }
}
close $guides

puts "\n== bank channels (nets through the middle of each channel, vertical tracks M3 M5 M7: $tracks)"
foreach channel [lsort -index 1 -real $channels] {
  set name [lindex $channel 0]
  set nets [expr {[dict exists $crossing $name] ? [dict size [dict get $crossing $name]] : 0}]
  puts [format "  east of %-44s %4d nets  %5.1f %% of tracks" $name $nets [expr {100.0 * $nets / $tracks}]]
}
