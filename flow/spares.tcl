# Spare cells for metal-only changes: a small group in each region of the floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set halo $::env(MACRO_HALO)

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 90 "the block already holds spare cells ([$inst getName])"
  }
}

proc macro_boxes {master_name} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 91 "no $master_name in the block"
  }
  return $boxes
}

# Regions, from the macros
set banks [macro_boxes fakeram7_64x256]
set band [lindex [macro_boxes fakeram7_2048x39] 0]
set seed [lindex [macro_boxes fakeregfile_128x64] 0]
set core_middle_y [expr {($core_ly + $core_uy) / 2.0}]
set centre_ly $core_ly
set centre_uy $core_uy
set columns {}
foreach box $banks {
  lassign $box lx ly ux uy
  if {$uy < $core_middle_y} {
    set centre_ly [expr {max($centre_ly, $uy)}]
  } else {
    set centre_uy [expr {min($centre_uy, $ly)}]
  }
  dict set columns $lx $ux
}
set columns [lsort -real -stride 2 -index 0 $columns]
set row_store_lx [lindex $columns 0]
set row_store_ux [lindex $columns end]
set centre_y [expr {($centre_ly + $centre_uy) / 2.0}]

# Anchors next to a macro stand 1.5 um clear of its halo
set north_mouth_y [expr {$centre_uy - $halo - 1.5}]
set south_mouth_y [expr {$centre_ly + $halo + 1.5}]

set disp_ys {}
foreach bterm [$block getBTerms] {
  if {[string match disp_* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend disp_ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
if {[llength $disp_ys] == 0} {
  utl::error FLW 92 "no disp_* pins placed"
}
set disp_y [expr {[tcl::mathop::+ {*}$disp_ys] / [llength $disp_ys]}]

# Group anchors: west strip, bank channel mouths, centre line, east column, east strip
set west_x [expr {($core_lx + $row_store_lx - $halo) / 2.0}]
set groups [list \
  west_south [list $west_x [expr {$centre_ly + ($centre_uy - $centre_ly) / 3.0}]] \
  west_north [list $west_x [expr {$centre_ly + 2.0 * ($centre_uy - $centre_ly) / 3.0}]]]
set column 0
foreach {lx ux} $columns {
  set channel_x [expr {$ux + $::env(BANK_CHANNEL) / 2.0}]
  lappend groups channel_${column}_north [list $channel_x $north_mouth_y]
  lappend groups channel_${column}_south [list $channel_x $south_mouth_y]
  lappend groups centre_$column [list [expr {($lx + $ux) / 2.0}] $centre_y]
  incr column
}
set east_x [expr {($row_store_ux + $::env(BANK_CHANNEL) + [lindex $band 0] - $halo) / 2.0}]
lappend groups east_north [list $east_x [expr {$core_uy - $halo - 1.5}]]
lappend groups east_middle [list $east_x $core_middle_y]
lappend groups east_south [list $east_x [expr {[lindex $seed 3] + $halo + 1.5}]]
lappend groups east_strip [list [expr {([lindex $band 2] + $halo + $core_ux) / 2.0}] $disp_y]

# Contents of one group. The kit has no two-input mux, so AO22 with a spare inverter on the
# select serves as one.
set group_cells {
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0  NOR2x1_ASAP7_75t_R
  nor2_1  NOR2x1_ASAP7_75t_R
  inv_0   INVx1_ASAP7_75t_R
  inv_1   INVx1_ASAP7_75t_R
  buf     BUFx2_ASAP7_75t_R
  aoi21   AOI21x1_ASAP7_75t_R
  oai21   OAI21x1_ASAP7_75t_R
  ao22    AO22x1_ASAP7_75t_R
  flop    DFFHQNx1_ASAP7_75t_R
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
if {$tie_master eq "NULL" || $clock_net eq "NULL"} {
  utl::error FLW 93 "no tie cell or no clock net for the spare cells"
}

set site [find_site $::env(SITE)]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_dbu_lx [$core xMin]
set core_dbu_ly [$core yMin]

# Each group starts on the site and row grid at its anchor, its cells side by side; the
# detailed placement that follows legalizes them among the placed logic.
set cells 0
set flops 0
set area 0.0
foreach {group anchor} $groups {
  lassign $anchor x y
  if {$x < $core_lx || $x > $core_ux || $y < $core_ly || $y > $core_uy} {
    utl::error FLW 94 [format "spare group %s at %.1f %.1f lies outside the core" $group $x $y]
  }
  set x [expr {$core_dbu_lx + ([ord::microns_to_dbu $x] - $core_dbu_lx) / $site_width * $site_width}]
  set y [expr {$core_dbu_ly + ([ord::microns_to_dbu $y] - $core_dbu_ly) / $row_height * $row_height}]

  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_low]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]

  foreach {role master_name} $group_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 95 "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master spare_${group}_$role]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getSigType] {
        CLOCK {
          $iterm connect $clock_net
        }
        SIGNAL {
          $iterm connect $tie_net
        }
      }
    }
    # A flop marked dont_touch stops the tree builder from reaching its clock pin, so only
    # the gates are held.
    if {$role eq "flop"} {
      incr flops
    } else {
      $inst setDoNotTouch 1
    }
    lappend members $inst
  }
  # A held net takes no new pins, so the tie net is held only once its loads are on it.
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1

  foreach inst $members {
    set master [$inst getMaster]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
  }
  utl::info FLW 96 [format "spare group %-16s at %7.2f %7.2f" $group {*}$anchor]
}
utl::info FLW 97 [format "%d spare cells in %d groups, %d of them flops, %.2f um2" \
  $cells [expr {[llength $groups] / 2}] $flops $area]
