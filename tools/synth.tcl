# Synthesis of the dre block at the slow corner, run as: gatesyn tools/synth.tcl key=value.. rtl files..

set settings [dict create top dre out build/dre/synth stages "" band "" sdc constraints/dre_synth.sdc threads 4 effort high]
set rtl_files {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        dict set settings $key $value
    } else {
        lappend rtl_files $word
    }
}
set out [dict get $settings out]
file mkdir $out
set_thread_count [dict get $settings threads]

# Standard cells at SS, 0.63 V, 100 C, RVT first since the first library sets the units
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libraries [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# SRAM macros, typical views only
foreach macro {fakeram7_64x256 fakeram7_2048x39 fakeregfile_128x64} {
    lappend libraries $platform/lib/NLDM/$macro.lib
}

# The netlist statistics read the same list
foreach library $libraries {
    read_liberty $library
}
set channel [open $out/libraries.txt w]
puts $channel [join $libraries \n]
close $channel

# Layout view for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_2048x39 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells left out
# The small xp sizes follow the platform's own list. Flops must be DFFHQN
# types, whose SDFH scan twins the layout swaps in, so the Q-output DFFHQx4,
# the falling-edge and asynchronous flops and the latches are barred. Clock
# gates are not inferred, so the ICG cells stay free for dre_clock_gate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL*}

# Registers as written
# Every register keeps its name and stored value, so the netlist pairs one to
# one with the RTL in equivalence and in sign-off's register check.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set parameters {}
if {[dict get $settings band] ne ""} {
    lappend parameters -parameter BAND=[dict get $settings band]
}
read_rtl -top [dict get $settings top] {*}$parameters {*}$rtl_files
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# Build
set options [list -effort [dict get $settings effort]]
if {[dict get $settings stages] ne ""} {
    lappend options -stages [dict get $settings stages]
}
synthesize {*}$options

# Netlist and reports
write_netlist $out/dre.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -slack_max 0 -path_count 100000 -format end > $out/failing_endpoints.txt
report_checks -path_count 4 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt
