source flow/common/libraries.tcl
source flow/common/stage.tcl

# LIBRARIES
# Placement times the slow corner alone. From the clock tree on, the stages
# load the fast corner too, for hold.
if {![info exists stage_corners]} {
  set stage_corners slow
}
read_libraries $stage_corners

# Settings that every stage applies once the design is loaded. The spine's long
# wires run on M4 to M7, so estimates take the values of M4 and M5 in place of
# the kit's mean over all layers, which has 1.6 times their resistance.
proc top_settings {} {
  set_dont_use $::env(FLOW_DONT_USE)
  read_constraints
  set_wire_rc -signal -layers {M4 M5}
}

# Signals run on M1 to M7, and M8 and M9 carry power alone.
proc top_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
