# Timing reports of a stage, under the constraints and parasitics that it has loaded

report_design_area

proc picoseconds {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

# Slack by corner
puts "\n== slack by corner (ps)"
puts [format "  %-6s %9s %11s %9s %11s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner $::stage_corners {
  set scene [sta::find_scene $corner]
  puts [format "  %-6s %9s %11s %9s %11s" $corner \
    [picoseconds [sta::worst_slack_scene $scene max]] \
    [picoseconds [sta::total_negative_slack_scene_cmd $scene max]] \
    [picoseconds [sta::worst_slack_scene $scene min]] \
    [picoseconds [sta::total_negative_slack_scene_cmd $scene min]]]
}

foreach corner $::stage_corners {
  puts "\n== worst setup path, $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -fields {fanout capacitance slew} -digits 1
  puts "\n== worst hold path, $corner"
  report_checks -path_delay min -corner $corner -group_path_count 1 -digits 1
}

# Clock tree
foreach corner $::stage_corners {
  puts "\n== clock latency and skew, $corner"
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
}

# Slew at every pin of the clock network, at the slow corner, against the 60 ps limit
set clock_pins {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend clock_pins [$iterm getName]
  }
}
set worst_slew 0.0
set worst_pin ""
set over 0
foreach name $clock_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  if {$slew > $::env(CTS_MAX_SLEW)} {
    incr over
  }
}
puts [format "\n== clock network slew, slow corner: %d pins, worst %.1f ps at %s, %d over %s ps" \
  [llength $clock_pins] $worst_slew $worst_pin $over $::env(CTS_MAX_SLEW)]

# Limits
puts "\n== slew, capacitance and fanout limits"
report_check_types -max_transition -max_capacitance -max_fanout -violators -max_count 10

# Scan enable tree: depth and the widest fanout below the port
set block [ord::get_db_block]
set frontier [list [[$block findBTerm scan_en] getNet]]
set depth 0
set widest 0
set sinks 0
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
  }
  set frontier $next
  incr depth
}
puts "\n== scan enable tree: $sinks pins, $depth levels of nets, widest fanout $widest"
