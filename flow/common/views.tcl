# BLOCK VIEWS
# One session a corner, since a session with several corners writes the slow
# clock-to-output into every view. The constraints are read without their
# driving cells, which the model would otherwise count into every arc.
source flow/common/libraries.tcl

# PIN ACCESS
# The abstract covers each routing layer with one obstruction over the whole
# block, pins included, which leaves the router of the level above no way in.
# Each signal pin on the block's lower edge gets a notch in its layer's
# obstruction, as tall as the pin and a margin wider on each side, so that a
# wire can reach it from outside the block.
proc open_pin_notches {lef_file margin} {
  set stream [open $lef_file]
  set lines [split [read $stream] "\n"]
  close $stream

  set notches {}
  set pin ""
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set use SIGNAL
    } elseif {[regexp {^  END } $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {USE (\w+)} $line -> use]} {
    } elseif {$pin ne "" && [regexp {LAYER (\S+) ;} $line -> layer]} {
    } elseif {$pin ne "" && $use eq "SIGNAL" && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      if {$y1 == 0} {
        dict lappend notches $layer [list [expr {$x1 - $margin}] [expr {$x2 + $margin}] $y2]
      }
    }
  }

  set output {}
  set in_obstruction 0
  set layer ""
  foreach line $lines {
    if {[regexp {^  OBS} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^  END} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {LAYER (\S+) ;} $line -> layer]} {
    } elseif {$in_obstruction && [dict exists $notches $layer] \
        && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2] && $y1 == 0} {
      set top [tcl::mathfunc::max {*}[lmap notch [dict get $notches $layer] { lindex $notch 2 }]]
      lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" $x1 $top $x2 $y2]
      set start $x1
      foreach notch [lsort -real -index 0 [dict get $notches $layer]] {
        lassign $notch left right
        if {$left > $start} {
          lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" $start $y1 $left $top]
        }
        set start [expr {max($start, $right)}]
      }
      if {$start < $x2} {
        lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" $start $y1 $x2 $top]
      }
      continue
    }
    lappend output $line
  }

  set stream [open $lef_file w]
  puts -nonewline $stream [join $output "\n"]
  close $stream
  puts "views: [llength [concat {*}[dict values $notches]]] pin notches in the obstructions of [dict keys $notches]"
}

set corner $::env(VIEW_CORNER)
set design $::env(FLOW_DESIGN)
set stage [file join $::env(FLOW_DIR) $::env(VIEW_STAGE)]
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_libraries $corner
read_db $stage.odb
read_constraints
set_propagated_clock [all_clocks]
set spef [file join $::env(FLOW_DIR) ${design}_$corner.spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

write_timing_model -library_name ${design}_$corner [file join $::env(FLOW_DIR) ${design}_$corner.lib]
if {$corner eq "slow"} {
  set lef [file join $::env(FLOW_DIR) $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  open_pin_notches $lef 0.024
}
