# Arrival of each SRAM clock pin against the registers that write and read the SRAM, and the
# worst hold and setup slack of its input and output pins, at one corner of the routed block

set corner $::env(VIEW_CORNER)
set ::stage_corners [list $corner]
source flow/setup.tcl
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

proc mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e6} {
      lappend found $arrival
    }
  }
  return $found
}

proc worst {pins property} {
  set found ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < 1e6 && ($found eq "" || $slack < $found)} {
      set found $slack
    }
  }
  return $found
}

proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set register_mean [mean [arrivals [all_registers -clock_pins]]]
if {$register_mean eq ""} {
  utl::error FLW 140 "no register clock pin has an arrival"
}
puts [format "%s: mean register arrival %.1f ps (late arrivals, %s corner)" $corner $register_mean $corner]
puts [format "%-58s %7s %7s | %5s %7s %7s %7s | %5s %7s %7s %7s" \
  "SRAM clock pin" arrival "-mean" write "-arr" hold setup read "-arr" hold setup]

set count 0
foreach master $::env(MACRO_NAMES) {
  foreach macro [get_cells -quiet -filter "ref_name == $master"] {
    set name [get_full_name $macro]
    foreach clock_pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
      set clock_name [get_property $clock_pin lib_pin_name]
      # The register file's read pins start with r, its write pins with w
      set inputs {}
      set outputs {}
      foreach pin [get_pins -of_objects $macro] {
        set pin_name [get_property $pin lib_pin_name]
        if {$pin eq $clock_pin || [get_property $pin is_clock]} {
          continue
        }
        if {($clock_name eq "rclk" && ![string match r* $pin_name]) || ($clock_name eq "wclk" && ![string match w* $pin_name])} {
          continue
        }
        if {[get_nets -quiet -of_objects $pin] eq ""} {
          continue
        }
        if {[get_property $pin direction] eq "output"} {
          lappend outputs $pin
        } else {
          lappend inputs $pin
        }
      }
      set writers {}
      foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_clock]} {
          lappend writers $start
        }
      }
      set readers {}
      if {[llength $outputs] > 0} {
        foreach end [get_fanout -from $outputs -endpoints_only -flat] {
          foreach pin [get_pins -of_objects [get_cells -of_objects $end] -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
              lappend readers $pin
            }
          }
        }
      }
      set arrival [lindex [arrivals [list $clock_pin]] 0]
      if {$arrival eq "" || [llength $writers] == 0} {
        utl::error FLW 141 "[get_full_name $clock_pin] has no arrival or no register writes it"
      }
      set write_mean [mean [arrivals $writers]]
      set read_mean [mean [arrivals $readers]]
      puts [format "%-58s %7.1f %7.1f | %5d %7s %7s %7s | %5d %7s %7s %7s" [get_full_name $clock_pin] \
        $arrival [expr {$arrival - $register_mean}] \
        [llength $writers] [figure [expr {$arrival - $write_mean}]] [figure [worst $inputs slack_min]] [figure [worst $inputs slack_max]] \
        [llength $readers] [figure [expr {$read_mean eq "" ? "" : $arrival - $read_mean}]] [figure [worst $outputs slack_min]] [figure [worst $outputs slack_max]]]
      incr count
    }
  }
}
if {$count != $::env(SRAM_CLOCK_PINS)} {
  utl::error FLW 142 "found $count SRAM clock pins, want $::env(SRAM_CLOCK_PINS)"
}
puts "columns: arrival and its difference to the mean register arrival; for the registers that write"
puts "the SRAM and those that read it, their count, the SRAM's arrival less their mean arrival, and"
puts "the worst hold and setup slack of the SRAM's input and output pins (ps)"
