# Layout picture of the placed design: macros, cells and pins, without the supply straps

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set arguments {}
foreach {control visible} {Nets/Power false Nets/Ground false Instances/Physical/* false Blockages/Placement true} {
  lappend arguments -display_option [list $control $visible]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$arguments $::env(IMAGE_FILE)
