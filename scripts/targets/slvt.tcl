foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(TARGET_DEF)

set block [ord::get_db_block]
set design [$block getName]
set maximum_pct $::env(TARGET_SLVT_MAX_PCT)
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# CELL COUNT
# Standard cells are the kit's core cells less fill, decap and well taps, which
# are counted apart. Tie cells count as standard cells.
array set count {cells 0 slvt 0 lvt 0 rvt 0 physical 0 physical_slvt 0 slices 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$name eq "jec_slice"} {
    incr count(slices)
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    incr count(physical)
    if {[string match *_ASAP7_75t_SL $name]} {
      incr count(physical_slvt)
    }
    continue
  }
  if {![string match CORE* $type]} {
    incr count(other)
    continue
  }
  incr count(cells)
  if {[string match *_ASAP7_75t_SL $name]} {
    incr count(slvt)
  } elseif {[string match *_ASAP7_75t_L $name]} {
    incr count(lvt)
  } elseif {[string match *_ASAP7_75t_R $name]} {
    incr count(rvt)
  } else {
    fail "cell [$inst getName] of $name has no threshold suffix"
  }
}
if {$count(cells) == 0} {
  fail "no standard cells in $design"
}

set share [expr {$count(cells) ? 100.0 * $count(slvt) / $count(cells) : 0.0}]
puts [format "%s: %d standard cells, SLVT %d (%.2f%%), LVT %d, RVT %d; %d fill, decap and tap cells apart (%d SLVT)" \
  $design $count(cells) $count(slvt) $share $count(lvt) $count(rvt) $count(physical) $count(physical_slvt)]
if {$share > $maximum_pct} {
  fail [format "SLVT is %.2f%% of the standard cells of %s, over %s%%" $share $design $maximum_pct]
}

set figures [open $::env(TARGET_FIGURES) w]
puts $figures "design $design"
puts $figures "cells $count(cells)"
puts $figures "slvt $count(slvt)"
puts $figures "slices $count(slices)"
close $figures

# WHOLE BLOCK
if {[info exists ::env(TARGET_SLICE_FIGURES)]} {
  set slice_figures [open $::env(TARGET_SLICE_FIGURES)]
  array set slice {}
  while {[gets $slice_figures line] >= 0} {
    lassign $line key value
    set slice($key) $value
  }
  close $slice_figures
  if {![info exists slice(cells)] || ![info exists slice(slvt)] || $slice(cells) == 0} {
    fail "no slice figures in $::env(TARGET_SLICE_FIGURES)"
  } elseif {$count(slices) == 0} {
    fail "no slice instances in $design"
  } else {
    set total_cells [expr {$count(cells) + $count(slices) * $slice(cells)}]
    set total_slvt [expr {$count(slvt) + $count(slices) * $slice(slvt)}]
    set total_share [expr {100.0 * $total_slvt / $total_cells}]
    puts [format "whole block (%d slices): %d standard cells, SLVT %d (%.2f%%)" \
      $count(slices) $total_cells $total_slvt $total_share]
    if {$total_share > $maximum_pct} {
      fail [format "SLVT is %.2f%% of the block's standard cells, over %s%%" $total_share $maximum_pct]
    }
  }
}

if {[llength $failures]} {
  puts "SLVT CHECK FAIL: [llength $failures] findings"
  exit 1
}
puts "SLVT CHECK PASS"
