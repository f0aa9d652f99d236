# Kit views and run settings shared by every stage

set_thread_count $::env(PNR_THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# Stages from the clock tree on name their corners in ::stage_corners, and repair at each
if {[info exists ::stage_corners]} {
  define_corners {*}$::stage_corners
  foreach corner $::stage_corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

proc stage_output {stage name} {
  set folder $::env(LAYOUT_DIR)/$stage
  file mkdir $folder
  return $folder/$name
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Scan twin of a flop master: DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  utl::error FLW 2 "no site $name"
}

# Hold repair to a margin, keeping a setup margin; the layout tool's hooks may add options of
# the tool's own
proc repair_hold {hold_margin setup_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
}
