# LAYOUT PICTURE
# The spine's cells are far below a pixel at the die's width, so the placement
# shows as the density of cells in each bin, over the slices and the grid.
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list {Heat Maps/Placement Density} true]
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
