# Floorplan: outline, macros, pins, taps, power grid and scan flops

source flow/setup.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# Outline
set block [ord::get_db_block]
set macro_area 0.0
set cell_area 0.0
set band_height 0.0
set macro_row_width [expr {$::env(WEST_STRIP) + $::env(EAST_STRIP) + 2 * $::env(MACRO_HALO)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set width [ord::dbu_to_microns [$master getWidth]]
    switch [$master getName] {
      fakeram7_64x256 {
        # eight banks in four columns, each column with its channel
        set macro_row_width [expr {$macro_row_width + ($width + $::env(BANK_CHANNEL)) / 2.0}]
      }
      fakeram7_2048x39 {
        set band_height [ord::dbu_to_microns [$master getHeight]]
        set macro_row_width [expr {$macro_row_width + $width}]
      }
      default {
        set macro_row_width [expr {$macro_row_width + $width + 2 * $::env(MACRO_HALO)}]
      }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$band_height == 0.0} {
  utl::error FLW 1 "no prior band macro (fakeram7_2048x39) in the netlist"
}

# Each flop grows to its scan twin after the floorplan, so we size for the twins.
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name ne ""} {
    set twin [[ord::get_db] findMaster $twin_name]
    set growth [expr {[$twin getWidth] - [$master getWidth]}]
    set scan_growth [expr {$scan_growth + [ord::dbu_to_microns $growth] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

set site [find_site $::env(SITE)]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set need_height [expr {$band_height + $::env(BAND_MACRO_HALO_Y)}]
set rows [expr {int(ceil($need_height / $row_height))}]
set logic_area [expr {$cell_area + $scan_growth}]

# Taps depend on the width, so a few rounds settle it.
set core_width 0.0
set tap_estimate 0.0
for {set round 0} {$round < 3} {incr round} {
  set core_area [expr {($macro_area + $logic_area + $tap_estimate) / $utilization}]
  set core_height [expr {max($rows * $row_height, sqrt($core_area / $::env(ASPECT_RATIO)))}]
  set rows [expr {int(ceil($core_height / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set sites [expr {int(ceil(max($core_area / $core_height, $macro_row_width) / $site_width))}]
  set core_width [expr {$sites * $site_width}]
  set taps_per_row [expr {ceil($core_width / (2.0 * $::env(TAP_DISTANCE))) + 2}]
  set tap_estimate [expr {$rows * $taps_per_row * $tap_area}]
}

puts "Outline derivation"
puts [format "  macro area          %9.1f um2" $macro_area]
puts [format "  cell area (netlist) %9.1f um2" $cell_area]
puts [format "  scan twin growth    %9.1f um2" $scan_growth]
puts [format "  taps (estimate)     %9.1f um2" $tap_estimate]
puts [format "  core at %d %%        %9.1f um2" $::env(CORE_UTILIZATION) [expr {$core_width * $core_height}]]
puts [format "  least core height   %9.2f um (prior band %.1f um and its halo)" $need_height $band_height]
puts [format "  least core width    %9.2f um (bank columns, seed store and prior band in one row)" $macro_row_width]
puts [format "  core                %7.2f x %.2f um, %d rows of %d sites, ratio %.3f:1" \
  $core_width $core_height $rows $sites [expr {$core_width / $core_height}]]

# A frozen outline replaces the derived one; the utilization it gives is printed for comparison.
if {$::env(OUTLINE_ROWS) ne "" && $::env(OUTLINE_SITES) ne ""} {
  set rows $::env(OUTLINE_ROWS)
  set sites $::env(OUTLINE_SITES)
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$sites * $site_width}]
  puts [format "  frozen core         %7.2f x %.2f um, %d rows of %d sites, utilization %.1f %%" \
    $core_width $core_height $rows $sites \
    [expr {100.0 * ($macro_area + $logic_area + $tap_estimate) / ($core_width * $core_height)}]]
  if {$core_width < $macro_row_width || $core_height < $need_height} {
    utl::error FLW 5 "the frozen outline cannot hold the macros"
  }
} elseif {$macro_row_width > $core_area / $core_height} {
  utl::warn FLW 3 [format "the macro row sets the width: utilization falls to %.1f %%" \
    [expr {100.0 * ($macro_area + $logic_area + $tap_estimate) / ($core_width * $core_height)}]]
}

set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(SITE) -rows $rows -sites $sites -core_space $margin
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/macros.tcl
source flow/pins.tcl

# Taps: row pieces under the least width go
tapcell -row_min_width $::env(ROW_MIN_WIDTH) -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

source flow/pdn.tcl
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 4 "the $net grid has unconnected shapes"
  }
}

source flow/scan_swap.tcl

write_db [stage_output floorplan $::env(DESIGN_NAME).odb]
write_def [stage_output floorplan $::env(DESIGN_NAME).def]
report_design_area
