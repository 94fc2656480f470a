# LIBRARIES
# FLOW_LEFS lists the technology LEF first; FLOW_LIBS_SLOW, _TYPICAL and _FAST
# list each corner's Liberty with the standard cells ahead of the memories.
proc read_libraries {corners} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach library $::env(FLOW_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $library
      }
    }
  } else {
    foreach library $::env(FLOW_LIBS_[string toupper $corners]) {
      read_liberty $library
    }
  }
}

# The flow's constraints file and the wire values of the kit.
proc read_constraints {} {
  read_sdc [lindex $::env(FLOW_SDC) 0]
  source $::env(PLATFORM_DIR)/setRC.tcl
  run_hook after_sdc
}

# Settings of the place-and-route tool itself, kept apart from these scripts.
proc run_hook {name} {
  if {![info exists ::env(PNR_HOOKS)]} {
    return
  }
  set hook [file join $::env(PNR_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    source $hook
  }
}
