# Liberty model of one corner against the flat routed block, port by port

set corner $::env(VIEW_CORNER)
set side $::env(MODEL_SIDE)
set work $::env(VIEW_WORK)
file mkdir $work
set flat_table $work/flat_$corner.txt

# Ports of the block, one bit each, with their direction, from the routed netlist's header
proc block_ports {netlist} {
  set ports {}
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\y} $line]} {
      break
    }
    if {![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $line -> direction range msb lsb name]} {
      continue
    }
    if {$range eq ""} {
      lappend ports [list $name $direction $name ""]
      continue
    }
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
      lappend ports [list "$name\[$bit\]" $direction $name "\[$msb:$lsb\]"]
    }
  }
  close $stream
  if {![llength $ports]} {
    error "no ports in the header of $netlist"
  }
  return $ports
}

# Worst setup and hold slack through each port, in ps, or none where no path is timed
proc port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    lassign $port name direction
    if {$name eq $::env(CLOCK_PORT)} {
      continue
    }
    set object [get_ports $name]
    set values {}
    foreach property {slack_max slack_min} {
      set value [get_property $object $property]
      lappend values [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.2f $value] : "none"}]
    }
    dict set slacks $name [list $direction {*}$values]
  }
  return $slacks
}

set ports [block_ports $::env(VIEW_NETLIST)]

# Flat side: the routed block with the corner's extracted parasitics and the functional
# constraints, whose budgets count from the clock arrival at the reference register
if {$side eq "flat"} {
  set ::stage_corners [list $corner]
  source flow/setup.tcl
  read_db $::env(VIEW_DB)
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  set reference [lindex [at_mean_arrival $::env(CLOCK_PORT)] end]
  set early [get_property $reference arrival_min_rise]
  set late [get_property $reference arrival_max_rise]
  report_worst_slack -max
  report_worst_slack -min

  # An output's register and the reference register share the clock root, and the flat timing
  # takes the pessimism of that common path back. The model can't, since the output's capture
  # clock lies outside it, so each port's slack is also read without that credit.
  set credited [port_slacks $ports]
  set ::sta_crpr_enabled 0
  set plain [port_slacks $ports]

  file delete $flat_table
  set stream [open $flat_table.part w]
  puts $stream "reference [get_full_name $reference] [format %.2f $early] [format %.2f $late]"
  dict for {name values} $credited {
    lassign $values direction setup hold
    lassign [dict get $plain $name] - plain_setup plain_hold
    puts $stream "port $name $direction $setup $hold $plain_setup $plain_hold"
  }
  close $stream
  file rename $flat_table.part $flat_table
  puts "wrote $flat_table"
  exit 0
}

# Model side: a wrapper that passes every port straight to the block's Liberty cell
set_thread_count $::env(PNR_THREADS)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(VIEW_LIB)
set model [get_lib_cells -quiet */$::env(DESIGN_NAME)]
if {[llength $model] != 1} {
  puts "FAIL  $::env(VIEW_LIB) has no cell $::env(DESIGN_NAME)"
  exit 1
}
set library [lindex [split [get_full_name $model] /] 0]

set failures 0
set missing {}
foreach port $ports {
  set name [lindex $port 0]
  if {![llength [get_lib_pins -quiet $library/$::env(DESIGN_NAME)/$name]]} {
    puts "FAIL  the model has no port $name"
    lappend missing $name
    incr failures
  }
}

set wrapper $work/model_wrapper_$corner.v
set buses {}
set declarations {}
foreach port $ports {
  lassign $port name direction base range
  if {[dict exists $buses $base]} {
    continue
  }
  dict set buses $base 1
  lappend declarations "  [string trim "$direction $range"] $base;"
}
set stream [open $wrapper w]
puts $stream "module $::env(DESIGN_NAME)_model_wrapper ([join [dict keys $buses] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $::env(DESIGN_NAME) u_block ([join [lmap base [dict keys $buses] {string cat . $base ( $base )}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design $::env(DESIGN_NAME)_model_wrapper

# The functional constraints as they are, budgets at the wrapper's clk port. The model's delay
# arcs are nominal and take the 5% derates like any cell, while its setup and hold arcs already
# hold them, so the derates must stay on, as they must at the top.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format full_clock_expanded

# Flat figures of the same corner
if {![file exists $flat_table]} {
  puts "FAIL  no flat timing table $flat_table"
  exit 1
}
set flat {}
set stream [open $flat_table]
set number {(-?[0-9.]+|none)}
while {[gets $stream line] >= 0} {
  if {[regexp {^reference (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> reference early late]} {
    continue
  }
  if {[regexp "^port (\\S+) (input|output|inout) $number $number $number $number\$" $line -> name direction \
         setup hold plain_setup plain_hold]} {
    dict set flat $name [list $direction $setup $hold $plain_setup $plain_hold]
    continue
  }
  puts "FAIL  unparsed line in $flat_table: $line"
  incr failures
}
close $stream
if {![info exists reference]} {
  puts "FAIL  $flat_table gives no reference register"
  exit 1
}

# The flat SDC counts an input budget from the reference register's late clock arrival for
# setup and its early one for hold, and an output budget the other way round. The wrapper counts
# them from its clk port, so its slacks are moved by those arrivals before they are compared.
set shift [dict create \
  input,setup [expr {-$late}] input,hold $early \
  output,setup $early output,hold [expr {-$late}]]
set tolerance $::env(MODEL_TOLERANCE_PS)

set report $work/check_model_$corner.txt
set stream [open $report.part w]
puts $stream "Liberty model [file tail $::env(VIEW_LIB)] against the flat routed block, $corner corner"
puts $stream "Budgets count from $reference, clock arrival $early ps early and $late ps late"
puts $stream "Slack in ps; credit is the flat timing's common clock path credit, which the model can't carry"
puts $stream "Difference is model minus flat without that credit, at most $tolerance ps either way"
puts $stream ""
puts $stream [format "%-16s %-6s %8s %6s %8s %6s   %8s %6s %8s %6s" \
  port dir setup credit model diff hold credit model diff]

set compared 0
set untimed 0
set worst {setup {0 ""} hold {0 ""}}
set overall {setup {0 ""} hold {0 ""}}
set model_slacks [port_slacks $ports]
dict for {name values} $model_slacks {
  lassign $values direction model_setup model_hold
  if {$name in $missing} {
    continue
  }
  if {![dict exists $flat $name]} {
    puts "FAIL  port $name is not in the flat table"
    incr failures
    continue
  }
  lassign [dict get $flat $name] - flat_setup flat_hold plain_setup plain_hold
  if {"$flat_setup$flat_hold$model_setup$model_hold" eq "nonenonenonenone"} {
    incr untimed
    puts $stream [format "%-16s %-6s %8s %6s %8s %6s   %8s" $name $direction none "" none "" none]
    continue
  }
  incr compared
  set line [format "%-16s %-6s" $name $direction]
  set status ""
  foreach check {setup hold} flat_value [list $flat_setup $flat_hold] plain_value [list $plain_setup $plain_hold] \
          model_value [list $model_setup $model_hold] {
    if {"none" in [list $flat_value $plain_value $model_value]} {
      append line [format " %8s %6s %8s %6s  " $flat_value "" $model_value ""]
      set status "  FAIL $check timed on one side only"
      continue
    }
    set moved [expr {$model_value + [dict get $shift $direction,$check]}]
    set credit [expr {$flat_value - $plain_value}]
    set difference [expr {$moved - $plain_value}]
    append line [format " %8.2f %6.2f %8.2f %+6.2f  " $flat_value $credit $moved $difference]
    if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
      dict set worst $check [list $difference $name]
    }
    if {abs($moved - $flat_value) > abs([lindex [dict get $overall $check] 0])} {
      dict set overall $check [list [expr {$moved - $flat_value}] $name]
    }
    if {abs($difference) > $tolerance} {
      set status "  FAIL $check off by [format %+.2f $difference] ps"
    }
  }
  if {$status ne ""} {
    incr failures
    puts "[string trim $status]: $name"
  }
  puts $stream [string trimright $line]$status
}
dict for {name values} $flat {
  if {![dict exists $model_slacks $name]} {
    puts "FAIL  flat port $name is not a port of the wrapper"
    incr failures
  }
}

puts $stream ""
puts $stream "ports compared $compared, untimed on both sides $untimed"
foreach check {setup hold} {
  lassign [dict get $worst $check] difference name
  lassign [dict get $overall $check] total total_name
  set summary "$check: model minus flat at most [format %+.2f $difference] ps ($name),\
    [format %+.2f $total] ps ($total_name) against the credited flat slack"
  puts $stream $summary
  puts $summary
}
puts $stream [expr {$failures ? "FAIL $failures" : "PASS"}]
close $stream
file rename -force $report.part $report
puts "ports compared $compared, untimed on both sides $untimed, $failures failed, see $report"
exit [expr {$failures ? 1 : 0}]
