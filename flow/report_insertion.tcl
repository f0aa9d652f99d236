# Clock insertion delay of the routed block at one corner, against its Liberty model

set corner $::env(VIEW_CORNER)
set work $::env(VIEW_WORK)
file mkdir $work
set report $work/insertion_$corner.txt
file delete $report

set ::stage_corners [list $corner]
source flow/setup.tcl
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_clock_skew

# Clock sinks by kind
set clock_port [get_ports $::env(CLOCK_PORT)]
set registers {}
set macros {}
set gates {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] ni $::env(MACRO_NAMES)} {
    lappend registers $pin
  }
}
foreach master $::env(MACRO_NAMES) {
  foreach instance [get_cells -quiet -filter "ref_name == $master"] {
    lappend macros {*}[get_pins -of_objects $instance -filter "is_clock == 1"]
  }
}
foreach instance [get_cells -quiet -filter "ref_name =~ ICG*"] {
  lappend gates [get_pins -of_objects $instance -filter "name == CLK"]
}
if {![llength $registers] || ![llength $macros] || ![llength $gates]} {
  puts "FAIL  found [llength $registers] register, [llength $macros] macro and [llength $gates] gate clock pins"
  exit 1
}

# Earliest and latest rising arrival over a set of clock pins, with the pins that set them
proc arrival_range {pins} {
  set earliest {}
  set latest {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
  }
  return [list {*}$earliest {*}$latest]
}

# The model's clock tree path, interpolated at the clock port's slew as the timer would
proc model_tree_path {library_file kind slew} {
  set stream [open $library_file]
  set text [read $stream]
  close $stream
  set clock_pin [string first "pin(\"$::env(CLOCK_PORT)\")" $text]
  set start [string first "timing_type : ${kind}_clock_tree_path" $text $clock_pin]
  if {$clock_pin < 0 || $start < 0} {
    error "$library_file has no ${kind}_clock_tree_path on $::env(CLOCK_PORT)"
  }
  if {![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    error "unparsed ${kind}_clock_tree_path in $library_file"
  }
  set pattern {lu_table_template\(TEMPLATE\)\s*\{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)}
  if {![regexp [string map [list TEMPLATE $template] $pattern] $text -> index]} {
    error "unparsed template $template in $library_file"
  }
  set index [split $index ,]
  set values [split $values ,]
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "${kind}_clock_tree_path in $library_file has [llength $values] values for [llength $index] slews"
  }
  set i 0
  while {$i < [llength $index] - 2 && $slew > [lindex $index $i+1]} {
    incr i
  }
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Arrivals with the 5% derates of the sign-off timing, then nominal ones, which the model states
set slew [get_property $clock_port slew_max_rise]
set reference [lindex [at_mean_arrival $::env(CLOCK_PORT)] end]
set reference_early [get_property $reference arrival_min_rise]
set reference_late [get_property $reference arrival_max_rise]
set mean [mean_clock_arrival $::env(CLOCK_PORT)]
set groups [list registers $registers "clock gates" $gates]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
  lappend groups [get_full_name $pin] [list $pin]
}
set derated [lmap {label pins} $groups {arrival_range $pins}]
unset_timing_derate
set nominal [lmap {label pins} $groups {arrival_range $pins}]

set stream [open $report.part w]
puts $stream "Clock insertion delay of $::env(DESIGN_NAME), $corner corner"
puts $stream "Rising arrival in ps from the edge at the clk port, clk slew [format %.1f $slew] ps,\
  constraints [file tail $::env(VIEW_SDC)] and parasitics [file tail $::env(VIEW_SPEF)]"
puts $stream ""
puts $stream [format "%-52s %5s %9s %9s %9s %9s" "" "" nominal "" "5% OCV" ""]
puts $stream [format "%-52s %5s %9s %9s %9s %9s" sinks pins earliest latest early late]
set sinks {}
foreach {label pins} $groups plain $nominal spread $derated {
  puts $stream [format "%-52s %5d %9.2f %9.2f %9.2f %9.2f" $label [llength $pins] \
    [lindex $plain 0] [lindex $plain 2] [lindex $spread 0] [lindex $spread 2]]
  if {$label ne "clock gates"} {
    lappend sinks $plain
  }
}
lassign [lindex $nominal 0] - register_first - register_last
puts $stream ""
puts $stream "Earliest and latest register: $register_first, $register_last"
puts $stream "Mean register arrival with the derates [format %.2f $mean] ps"
puts $stream "Under these constraints the port budgets count from [get_full_name $reference],\
  [format %.2f $reference_early] ps early and [format %.2f $reference_late] ps late"

# Agreement with the model, whose clock tree path spans the registers and the SRAMs, nominal
set earliest [tcl::mathfunc::min {*}[lmap range $sinks {lindex $range 0}]]
set latest [tcl::mathfunc::max {*}[lmap range $sinks {lindex $range 2}]]
set model_min [model_tree_path $::env(VIEW_LIB) min $slew]
set model_max [model_tree_path $::env(VIEW_LIB) max $slew]
set tolerance $::env(INSERTION_TOLERANCE_PS)
set failures 0
puts $stream "Liberty model [file tail $::env(VIEW_LIB)] at this slew:\
  min_clock_tree_path [format %.2f $model_min] ps, max_clock_tree_path [format %.2f $model_max] ps"
foreach label {"earliest sink, min" "latest sink, max"} model [list $model_min $model_max] flat [list $earliest $latest] {
  set difference [expr {$model - $flat}]
  set verdict [expr {abs($difference) <= $tolerance ? "agrees" : "FAIL"}]
  puts $stream "$label [format %.2f $flat] ps, model [format %+.2f $difference] ps, $verdict within $tolerance ps"
  incr failures [expr {$verdict eq "FAIL"}]
}

# What the register clock paths are made of, nominal: stages, delay in cells and in wires, and the
# part of it in the clock gates
set stage_total 0
set cell_total 0.0
set wire_total 0.0
set gate_total 0.0
foreach pin $registers {
  set sink $pin
  while {1} {
    set net [get_nets -quiet -of_objects $sink]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      set wire_total [expr {$wire_total + [get_property $sink arrival_max_rise] - [get_property $port arrival_max_rise]}]
      break
    }
    set wire_total [expr {$wire_total + [get_property $sink arrival_max_rise] - [get_property $driver arrival_max_rise]}]
    set instance [get_cells -of_objects $driver]
    set input [get_pins -of_objects $instance -filter "direction == input && is_clock == 1"]
    if {$input eq ""} {
      set input [get_pins -of_objects $instance -filter "direction == input && name == A"]
    }
    if {[llength $input] != 1} {
      error "no clock input on [get_full_name $instance]"
    }
    set delay [expr {[get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set cell_total [expr {$cell_total + $delay}]
    if {[string match ICG* [get_property $instance ref_name]]} {
      set gate_total [expr {$gate_total + $delay}]
    }
    incr stage_total
    set sink $input
  }
}
set count [llength $registers]
puts $stream "Register clock paths, nominal means: [format %.2f [expr {double($stage_total) / $count}]] stages,\
  [format %.2f [expr {$cell_total / $count}]] ps in cells ([format %.2f [expr {$gate_total / $count}]] ps of it in\
  clock gates), [format %.2f [expr {$wire_total / $count}]] ps in wires"

# North port registers against their aims after the mean register arrival, nominal. A clock gate
# is judged by the mean arrival at the registers behind it.
set register_sum 0.0
foreach pin $registers {
  set register_sum [expr {$register_sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
set register_mean [expr {$register_sum / $count}]
puts $stream "North port registers against their aims (PORT_CLOCK_AIMS), nominal mean register arrival\
  [format %.2f $register_mean] ps, tolerance $::env(NORTH_BRANCH_TOLERANCE) ps:"
set north_count 0
foreach {pattern fast_aim slow_aim} $::env(PORT_CLOCK_AIMS) {
  set after [expr {$corner eq "fast" ? $fast_aim : $slow_aim}]
  foreach instance [get_cells -quiet $pattern] {
    set clock_pin [get_pins -of_objects $instance -filter "name == CLK"]
    set leaves {}
    foreach end [get_fanout -from $clock_pin -endpoints_only -flat] {
      if {[string match */CLK [get_full_name $end]]} {
        lappend leaves $end
      }
    }
    if {![llength $leaves]} {
      set leaves [list $clock_pin]
    }
    set sum 0.0
    foreach leaf $leaves {
      set sum [expr {$sum + ([get_property $leaf arrival_min_rise] + [get_property $leaf arrival_max_rise]) / 2}]
    }
    set arrival [expr {$sum / [llength $leaves]}]
    set miss [expr {$arrival - $register_mean - $after}]
    set verdict [expr {abs($miss) <= $::env(NORTH_BRANCH_TOLERANCE) ? "within" : "FAIL"}]
    puts $stream [format "  %-40s %4d regs  arrival %7.2f ps  aim %+5.1f  miss %+6.2f ps  %s" \
      [get_full_name $instance] [llength $leaves] $arrival $after $miss $verdict]
    incr failures [expr {$verdict eq "FAIL"}]
    incr north_count
  }
}
if {$north_count == 0} {
  puts $stream "FAIL  no north port register matches PORT_CLOCK_AIMS"
  incr failures
}
puts $stream ""
close $stream
file rename $report.part $report
puts "wrote $report"
exit [expr {$failures ? 1 : 0}]
