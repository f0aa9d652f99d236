# Power grid: M1 and M2 rails, M5 straps, M8 and M9 straps fed from M9

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 reaches M8 through a via stack whose M6 pad is as tall as the rows of cuts. M6 runs east-west
# and may be at most 0.64 um wide, so six rows at 80 nm keep the pad at 0.45 um. Columns 100 nm
# apart keep V6 and V7 45 nm apart, as the deck wants.
set stack_cut_pitch {0.1 0.08}
set stack_rows 6

# The kit's wide power vias cut V4 as one bar that M4 does not enclose at its ends, against the
# deck's V4.M4.EN.1, so the straps take arrays of the plain via.
set bar_vias {.*widePWR.*}

# The core's M5 straps run on over the banks and the prior band, so we shift them to stand as far
# as we can from the columns of SRAM signal pins, which the router enters from M5 beside them.
# Offsets on the M5 track grid are tried against every pin column, one strap every half pitch.
# The seed store has straps of its own, and the core straps keep a halo from it.
set seed_cells fakeregfile_128x64
set block [ord::get_db_block]
set core_lx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set pin_columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $seed_cells} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      lappend pin_columns [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      break
    }
  }
}
set strap_spacing [expr {$::env(PDN_M5_PITCH) / 2.0}]
set m5_offset 0.0
set best_clearance -1.0
for {set offset 0.0} {$offset < $strap_spacing} {set offset [expr {$offset + 0.048}]} {
  set clearance $strap_spacing
  foreach column $pin_columns {
    set phase [expr {fmod($column - $core_lx - $offset, $strap_spacing)}]
    if {$phase < 0} {
      set phase [expr {$phase + $strap_spacing}]
    }
    set clearance [expr {min($clearance, $phase, $strap_spacing - $phase)}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set m5_offset $offset
  }
}
utl::info FLW 80 [format "M5 straps at offset %.3f um, centres %.3f um or more from the SRAM pins" \
  $m5_offset $best_clearance]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -pitch $::env(PDN_M8_PITCH) \
  -offset [expr {$::env(PDN_M8_PITCH) / 4.0}]
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -pitch $::env(PDN_M9_PITCH) \
  -offset [expr {$::env(PDN_M9_PITCH) / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -dont_use_vias $bar_vias
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids. A grid of vias alone joins the core's M5 straps to the M4 supply pins of the banks
# and the prior band. Two cuts a via there keep its name apart from the rails' three-cut via, which
# the grid builder would otherwise share and so give the rails the 96 nm M4 pad of the pins.
define_pdn_grid -macro -cells {fakeram7_64x256 fakeram7_2048x39} -name sram_pins -voltage_domains CORE
add_pdn_connect -grid sram_pins -layers {M4 M5} -dont_use_vias $bar_vias -max_columns 2

# The seed store draws as much as a bank from a quarter of the width, so it gets denser and wider
# straps of its own. The core straps keep the usual halo beside it but a small one above it, so
# that the first rail there still gets its vias.
define_pdn_grid -macro -cells $seed_cells -name seed -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(PDN_MACRO_HALO_Y)]
add_pdn_stripe -grid seed -layer M5 -width $::env(PDN_SEED_M5_WIDTH) -pitch $::env(PDN_SEED_M5_PITCH) \
  -offset [expr {$::env(PDN_SEED_M5_PITCH) / 4.0}]
add_pdn_connect -grid seed -layers {M4 M5} -dont_use_vias $bar_vias
add_pdn_connect -grid seed -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows

pdngen
