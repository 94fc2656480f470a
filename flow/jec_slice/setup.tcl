source flow/common/libraries.tcl
source flow/common/stage.tcl

# LIBRARIES
# Placement times the slow corner alone. From the clock tree on, the stages
# load the fast corner too, for hold.
if {![info exists stage_corners]} {
  set stage_corners slow
}
read_libraries $stage_corners

# Settings that every stage applies once the design is loaded.
proc slice_settings {} {
  set_dont_use $::env(FLOW_DONT_USE)
  read_constraints
}

# M1 to M6 only: the top routes over the slice on M7.
proc slice_layers {} {
  set_routing_layers -signal M2-M6 -clock M4-M6
}
