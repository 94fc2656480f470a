source flow/common/libraries.tcl
source flow/common/stage.tcl

# LIBRARIES
read_libraries slow

# Settings that every stage applies once the design is loaded.
proc slice_settings {} {
  set_dont_use $::env(FLOW_DONT_USE)
  read_constraints
}

# M1 to M6 only: the top routes over the slice on M7.
proc slice_layers {} {
  set_routing_layers -signal M2-M6 -clock M4-M6
}
