# Pins: descriptor input west, disparity output east, memory fabric, clock, reset and scan north

proc ports_like {patterns} {
  set found {}
  foreach pattern $patterns {
    set found [concat $found [get_ports $pattern]]
  }
  return $found
}

set_io_pin_constraint -pin_names [ports_like {desc_*}] -region left:*
set_io_pin_constraint -pin_names [ports_like {disp_*}] -region right:*

# The warper and band writer sit at the north-west corner of the prior band, under these pins.
set fabric_west [expr {$band_x - 3 * $::env(BANK_CHANNEL)}]
set fabric_east [expr {$band_x + $band_width}]
set_io_pin_constraint -pin_names [ports_like {prior_* cmap_*}] -region top:$fabric_west-$fabric_east
set_io_pin_constraint -pin_names [ports_like {rst_n scan_*}] -region top:*

# The clock enters over the rows between the row store and the prior band, so that its port
# buffer stands right under the pin and the outside driver sees a short wire.
set_io_pin_constraint -pin_names [ports_like {clk}] -region top:$banks_east-$band_x

# A layout behind an earlier release's interface takes that release's pins as they are, since
# the pin placer orders pins by the netlist and would move them.
if {$::env(PIN_LIST) eq ""} {
  place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER) \
    -corner_avoidance $::env(PIN_CORNER_AVOID)
} else {
  set pin_count 0
  set channel [open $::env(PIN_LIST)]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    incr pin_count
  }
  close $channel
  set signal_ports [llength [get_ports *]]
  if {$pin_count != $signal_ports} {
    utl::error FLW 7 "$::env(PIN_LIST) places $pin_count pins, the design has $signal_ports ports"
  }
  utl::info FLW 8 "placed $pin_count pins from $::env(PIN_LIST)"
}
