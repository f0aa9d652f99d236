# Scan chains: stitched by location into equal chains that start and end at the north edge

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band_height $::env(SCAN_BAND_HEIGHT)
set die_uy [ord::dbu_to_microns [[$block getDieArea] yMax]]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chains} {
  utl::error FLW 40 "only $flop_count scan flops for $chains chains"
}

# Order of one half strip: bands of rows, walked in a serpentine, north to south or back
proc serpentine {flops band_height downward} {
  set banded {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int(floor($y / $band_height))}]
    lappend banded [list $band $x $flop]
  }
  set banded [lsort -integer -index 0 [expr {$downward ? "-decreasing" : "-increasing"}] $banded]
  set order {}
  set row {}
  set current ""
  set forward 1
  foreach entry [concat $banded [list {end 0 {}}]] {
    lassign $entry band x flop
    if {$band ne $current && $row ne ""} {
      foreach item [lsort -real -index 0 [expr {$forward ? "-increasing" : "-decreasing"}] $row] {
        lappend order [lindex $item 1]
      }
      set forward [expr {!$forward}]
      set row {}
    }
    set current $band
    lappend row [list $x $flop]
  }
  return $order
}

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

proc remove_unloaded_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

# Nearest free track on the north edge: place_pin itself does not step aside for other pins.
proc free_north_slot {x} {
  set block [ord::get_db_block]
  set die_uy [[$block getDieArea] yMax]
  set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER_VER)]
  set pitch [ord::dbu_to_microns [$layer getPitch]]
  set taken {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]]} {
      set moving [expr {[$bterm getName] eq "scan_in\[$::chain\]" || [$bterm getName] eq "scan_out\[$::chain\]"}]
      if {$moving} {
        continue
      }
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMax] == $die_uy} {
        lappend taken [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  for {set step 0} {$step < 1000} {incr step} {
    foreach candidate [list [expr {$x + $step * 2 * $pitch}] [expr {$x - $step * 2 * $pitch}]] {
      set clear 1
      foreach other $taken {
        if {abs($other - $candidate) < 3 * $pitch} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  utl::error FLW 45 "no free place on the north edge near $x"
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set by_x [lsort -real -index 1 $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $flop_count / $chains}]
  set last [expr {($chain + 1) * $flop_count / $chains - 1}]
  set strip [lrange $by_x $first $last]
  set middle [expr {[llength $strip] / 2}]
  set order [concat \
    [serpentine [lrange $strip 0 [expr {$middle - 1}]] $band_height 1] \
    [serpentine [lrange $strip $middle end] $band_height 0]]

  # Scan input
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    utl::error FLW 41 "no port scan_in\[$chain\]"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $net
  }

  # Chain
  foreach flop $order {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst]
  }

  # Scan output: the port's buffer, or a new one, now takes the last flop instead of a tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    utl::error FLW 42 "no port scan_out\[$chain\]"
  }
  set out_net [$port getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    remove_unloaded_tie $tie_net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
      remove_unloaded_tie $out_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $out_net
  }
  [$buffer findITerm A] connect $net
  set tail_box [[lindex $order end 0] getBBox]
  $buffer setLocation [$tail_box xMin] [$tail_box yMin]
  $buffer setPlacementStatus PLACED

  # Ports above the ends of the chain, unless the pins are an earlier release's; the chain then
  # runs from where its pins stand, which shift at 100 MHz allows.
  if {$::env(PIN_LIST) eq ""} {
    set head_x [free_north_slot [lindex $order 0 1]]
    place_pin -pin_name "scan_in\[$chain\]" -layer $::env(PIN_LAYER_VER) -location [list $head_x $die_uy] \
      -force_to_die_boundary
    set tail_x [free_north_slot [lindex $order end 1]]
    place_pin -pin_name "scan_out\[$chain\]" -layer $::env(PIN_LAYER_VER) -location [list $tail_x $die_uy] \
      -force_to_die_boundary
  } else {
    set head_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set head_x [ord::dbu_to_microns [expr {([$head_box xMin] + [$head_box xMax]) / 2}]]
    set tail_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set tail_x [ord::dbu_to_microns [expr {([$tail_box xMin] + [$tail_box xMax]) / 2}]]
  }

  lappend lengths [llength $order]
  utl::info FLW 43 [format "chain %d: %d flops, from %.1f %.1f to %.1f %.1f" $chain [llength $order] \
    $head_x [lindex $order 0 2] $tail_x [lindex $order end 2]]
}
utl::info FLW 44 "stitched $flop_count scan flops into $chains chains of [join $lengths {, }]"
