# Static IR drop of a placed or routed layout, fed over the M9 pin shapes of each supply

set_thread_count $::env(PNR_THREADS)

# Layout: a DEF, or a database of the same program
set layout $::env(IR_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]

# Sheet resistance (ohm a square) and cut resistance (ohm a cut) of the kit. The platform leaves
# M8 and M9 at zero, which the solver refuses.
set resistances {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
dict for {layer ohms} $resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Cell power from a table of instance powers in watts (the last column), such as the sign-off's
# power run writes. Cells added since that run are counted and get none.
if {![info exists ::env(IR_POWER)] || ![file exists $::env(IR_POWER)]} {
  utl::error FLW 81 "IR_POWER must name a table of instance powers"
}
set cell_power {}
set table [open $::env(IR_POWER)]
gets $table
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  dict set cell_power [lindex $fields 0] [lindex $fields end]
}
close $table

# SRAM power that the views leave out comes from the level's limits, on top of the table's
set limits [open signoff/$::env(DESIGN_NAME).limits.toml]
set macro_mw {}
foreach line [split [read $limits] "\n"] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    dict set macro_mw $master $milliwatts
  }
}
close $limits

set missing 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $cell_power $name]} {
    set watts [dict get $cell_power $name]
  } else {
    set watts 0.0
    incr missing [expr {![[$inst getMaster] isFiller]}]
  }
  if {[dict exists $macro_mw $master]} {
    set watts [expr {$watts + [dict get $macro_mw $master] * 1e-3}]
  }
  if {$watts > 0.0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
  }
}
utl::info FLW 82 [format "%.1f mW over the cells and macros, %d cells not in %s" \
  [expr {$total * 1e3}] $missing $::env(IR_POWER)]

# The solver takes the supply pins, which the grid puts on M9, as ideal sources
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set folder [file dirname $layout]/ir
file mkdir $folder
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $folder/$net_name.voltage.csv \
    -enable_em -em_outfile $folder/$net_name.current.csv
}
