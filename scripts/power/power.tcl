source flow/common/libraries.tcl

# The kit's typical corner is the power corner.
read_libraries typical
read_def $::env(TARGET_DEF)
read_sdc [lindex $::env(FLOW_SDC) 0]
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Extracted from the wires once the level is routed, estimated from the
# placement before that. The extraction reaches the power analysis only through
# a parasitics file, which is written and read back.
if {$::env(POWER_PARASITICS) eq "extraction"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(POWER_SPEF)
  read_spef $::env(POWER_SPEF)
} elseif {$::env(POWER_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  error "unknown parasitics source $::env(POWER_PARASITICS)"
}

set design [[ord::get_db_block] getName]
set failures {}
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
set results [open $::env(TARGET_FIGURES) w]
puts $results "# run instance cells_mw internal_mw switching_mw leakage_mw clock_mw sequential_mw combinational_mw macro_mw annotated_pins"
puts $results "# internal, switching and leakage are of the standard cells alone; macro_mw is the memories' Liberty power"

# ONE ACTIVITY FILE A RUN AND INSTANCE
# Each entry is run, instance name and activity file; the converter's summary
# beside the file gives the cell pins that it wrote. Those and every signal
# port must be annotated.
foreach {run instance activity} $::env(POWER_ACTIVITIES) {
  set summary [open $activity.pins]
  gets $summary line
  close $summary
  if {![regexp {^cell_pins (\d+)$} $line -> written] || $written == 0} {
    error "$activity.pins: no count of cell pins"
  }

  read_saif -scope $design $activity
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} {
    error "$run $instance: no annotation count in:\n$annotation"
  }
  if {$annotated < $written + $ports} {
    lappend failures "$run $instance: $annotated pins annotated of $written cell pins and $ports ports in $activity"
  }

  # Totals, then sequential, combinational, clock, macro and pad, each as
  # internal, switching, leakage and total in watts.
  set power [sta::design_power [sta::cmd_corner]]
  if {[llength $power] != 24} {
    error "$run $instance: unexpected power result: $power"
  }
  lassign [lrange $power 0 3] internal switching leakage total
  set sequential [lindex $power 7]
  set combinational [lindex $power 11]
  set clock [lindex $power 15]
  set macro [lindex $power 19]
  set pad [lindex $power 23]
  set cells [expr {$total - $macro - $pad}]
  set internal [expr {$internal - [lindex $power 16] - [lindex $power 20]}]
  set switching [expr {$switching - [lindex $power 17] - [lindex $power 21]}]
  set leakage [expr {$leakage - [lindex $power 18] - [lindex $power 22]}]
  if {$cells <= 0.0} {
    lappend failures "$run $instance: no standard-cell power"
  }
  set line [format "%s %s %.4f %.4f %.4f %.4f %.4f %.4f %.4f %.4f %d" $run $instance [expr {1e3 * $cells}] \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $clock}] \
    [expr {1e3 * $sequential}] [expr {1e3 * $combinational}] [expr {1e3 * $macro}] $annotated]
  puts $results $line
  puts $line
}
close $results

if {[llength $failures]} {
  foreach text $failures {
    puts "FAIL $text"
  }
  file delete $::env(TARGET_FIGURES)
  exit 1
}
