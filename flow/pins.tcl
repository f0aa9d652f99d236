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

place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER) \
  -corner_avoidance $::env(PIN_CORNER_AVOID)
