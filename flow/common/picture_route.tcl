# ROUTED LAYOUT PICTURE
# The whole die with its signal and clock wires; the supply grid is left out
# so that the routes show.
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
