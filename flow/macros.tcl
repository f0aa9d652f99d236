# Macros: row store west of centre, seed store east of it, prior band at the east edge

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# A macro's M4 edge pins are 24 nm wide with supply shapes 24 nm inside them. A via from an M5
# track through such a pin grows M4 past the pin and too close to those shapes, so each macro
# moves by under one pitch to put its pins midway between two M5 tracks. The router then enters
# them along M4 from outside the macro.
proc align_pins_to_tracks {inst} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::env(MACRO_ACCESS_LAYER)]
  set grid [$block findTrackGrid $layer]
  set tracks [$grid getGridX]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set shift ""
    foreach track $tracks {
      set gap [expr {$track + $pitch / 2 - $middle}]
      if {$shift eq "" || abs($gap) < abs($shift)} {
        set shift $gap
      }
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    return
  }
}

# Locations snap to the site grid in x and the rows in y, so rows cut cleanly at the halos.
# place_macro then moves each macro by under one M4 pitch in y so that its pins lie on M4 tracks,
# since a mirrored or turned bank otherwise has none on track and the router cannot reach them.
proc place_on_grid {inst x y orient} {
  set site [find_site $::env(SITE)]
  set pitch_x [ord::dbu_to_microns [$site getWidth]]
  set pitch_y [ord::dbu_to_microns [$site getHeight]]
  set x [expr {$::core_lx + floor(($x - $::core_lx) / $pitch_x + 1e-6) * $pitch_x}]
  set y [expr {$::core_ly + floor(($y - $::core_ly) / $pitch_y + 1e-6) * $pitch_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  align_pins_to_tracks $inst
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  utl::info FLW 30 [format "%-48s %-18s %-4s at %7.3f %7.3f" [$inst getName] [[$inst getMaster] getName] $orient \
    [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y]]
}

# Row store: bank m of set A on the north edge above bank m of set B on the south edge.
# Pins lie on the west side of the LEF, so set A is mirrored (MY) and set B turned (R180):
# both face east into their channel, and both read buses end next to the centre band.
set banks [macros_of $block fakeram7_64x256]
if {[llength $banks] != 8} {
  utl::error FLW 31 "expected 8 row-store banks, found [llength $banks]"
}
set bank_slots {}
foreach inst $banks {
  set name [$inst getName]
  if {[regexp -nocase $::env(ROW_SET_A_PATTERN) $name]} {
    set set_name A
  } elseif {[regexp -nocase $::env(ROW_SET_B_PATTERN) $name]} {
    set set_name B
  } else {
    utl::error FLW 32 "$name belongs to neither set A nor set B"
  }
  if {![regexp -nocase {bank[^0-9]*([0-3])} $name -> bank] && ![regexp {\[([0-3])\]} $name -> bank]} {
    utl::error FLW 33 "$name carries no bank number"
  }
  if {[dict exists $bank_slots $set_name$bank]} {
    utl::error FLW 34 "two macros claim set $set_name bank $bank"
  }
  dict set bank_slots $set_name$bank $inst
}

lassign [macro_size [lindex $banks 0]] bank_width bank_height
set column_pitch [expr {$bank_width + $::env(BANK_CHANNEL)}]
for {set bank 0} {$bank < 4} {incr bank} {
  set x [expr {$core_lx + $::env(WEST_STRIP) + $bank * $column_pitch}]
  place_on_grid [dict get $bank_slots A$bank] $x [expr {$core_uy - $bank_height}] MY
  place_on_grid [dict get $bank_slots B$bank] $x $core_ly R180
}
set banks_east [expr {$core_lx + $::env(WEST_STRIP) + 4 * $column_pitch}]

# Prior band: full height at the east edge, pins facing west, with a strip for the east output behind it
set band [macros_of $block fakeram7_2048x39]
if {[llength $band] != 1} {
  utl::error FLW 35 "expected one prior band macro, found [llength $band]"
}
set band [lindex $band 0]
lassign [macro_size $band] band_width band_height
set band_x [expr {$core_ux - $::env(EAST_STRIP) - $band_width}]
place_on_grid $band $band_x $core_ly R0

# Seed store: on the south edge, halfway between the row store and the prior band, pins facing west
set seed [macros_of $block fakeregfile_128x64]
if {[llength $seed] != 1} {
  utl::error FLW 36 "expected one seed store macro, found [llength $seed]"
}
set seed [lindex $seed 0]
lassign [macro_size $seed] seed_width seed_height
set seed_x [expr {($banks_east + $band_x - $seed_width) / 2.0}]
if {$seed_x < $banks_east} {
  utl::error FLW 37 "no room for the seed store between the row store and the prior band"
}
place_on_grid $seed $seed_x $core_ly R0

# Keep-outs over the bank channels: rows are cut out of them and a blockage marks them
proc cut_rows_out_of {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set lx [ord::microns_to_dbu $x0]
  set ly [ord::microns_to_dbu $y0]
  set ux [ord::microns_to_dbu $x1]
  set uy [ord::microns_to_dbu $y1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ly || [$box yMin] >= $uy || [$box xMax] <= $lx || [$box xMin] >= $ux} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set step [$row getSpacing]
    set orient [$row getOrient]
    set start [$box xMin]
    set end [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($lx - $start) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $left_sites $step
    }
    set right_start [expr {$start + (($ux - $start + $step - 1) / $step) * $step}]
    set right_sites [expr {($end - $right_start) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $step
    }
  }
}

for {set bank 0} {$bank < 4} {incr bank} {
  foreach set_name {A B} {
    set box [[dict get $bank_slots $set_name$bank] getBBox]
    set x0 [ord::dbu_to_microns [$box xMax]]
    set x1 [expr {$x0 + $::env(BANK_CHANNEL)}]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    cut_rows_out_of $x0 $y0 $x1 $y1
    create_blockage -region [list $x0 $y0 $x1 $y1]
  }
}
