# FLAT TIMING
# The top and every slice from their routed netlists and extracted parasitics,
# timed as one design at the slow corner (setup) and the fast corner (hold).
# The slices' own views are not read. Negative slack fails unless
# signoff/pending lists it under jesolo_ec_flat_setup or jesolo_ec_flat_hold.
set slice_folder $::env(FLAT_SLICE_DIR)
set top_folder $::env(FLAT_TOP_DIR)
set pending_file [expr {[info exists ::env(FLAT_PENDING)] ? $::env(FLAT_PENDING) : "signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    lappend pending [lindex $line 0]
  }
  close $stream
}

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(FLOW_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_verilog [file join $slice_folder 6_final.v]
read_verilog [file join $top_folder 6_final.v]
link_design jesolo_ec

# The functional mode of sign-off, with the trees built.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/jesolo_ec_func.sdc"}]
set_propagated_clock [all_clocks]

# The flow's own extraction refuses the routed top while router shorts stand,
# so the sign-off command's extraction of the same layout may stand in.
set top_spef [file join $top_folder 6_final.spef]
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
  set top_spef $::env(FLAT_TOP_SPEF)
}
if {![file exists $top_spef]} {
  puts "FAIL jesolo_ec_flat: no parasitics of the top at $top_spef"
  exit 1
}
read_spef $top_spef
set slices 0
foreach inst [get_cells -filter "ref_name == jec_slice"] {
  read_spef -path [get_full_name $inst] [file join $slice_folder 6_final.spef]
  incr slices
}
if {$slices != 8} {
  puts "FAIL jesolo_ec_flat: $slices slices found in the top's netlist"
  exit 1
}

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded
set failures 0
foreach {key corner sense} {setup slow max hold fast min} {
  set slack [sta::worst_slack -$sense -corner $corner]
  set name jesolo_ec_flat_$key
  if {$slack >= 0} {
    puts [format "PASS %s: worst %s slack %.1f ps at the %s corner" $name $key $slack $corner]
  } elseif {$name in $pending} {
    puts [format "OPEN %s: worst %s slack %.1f ps at the %s corner, listed in signoff/pending" $name $key $slack $corner]
  } else {
    puts [format "FAIL %s: worst %s slack %.1f ps at the %s corner" $name $key $slack $corner]
    incr failures
  }
}
exit [expr {$failures ? 1 : 0}]
