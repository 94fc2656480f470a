foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(TARGET_DEF)

set block [ord::get_db_block]
set design [$block getName]
set minimum_pct $::env(TARGET_GATED_MIN_PCT)
set root_port [expr {[info exists ::env(TARGET_ROOT_GATE_PORT)] ? $::env(TARGET_ROOT_GATE_PORT) : ""}]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# CLOCK SOURCES
# The first cell that is neither a buffer nor an inverter, walking back from a
# clock pin: a clock gate, a port, other logic, or nothing.
proc clock_source {net} {
  set start $net
  if {[info exists ::source_of($start)]} {
    return $::source_of($start)
  }
  set result ""
  for {set depth 0} {$depth < 256 && $result eq ""} {incr depth} {
    if {$net eq "NULL"} {
      set result [list none ""]
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set result [list port [$bterm getName]]
      }
    }
    if {$result ne ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set result [list none ""]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set result [list gate $inst]
    } else {
      set result [list logic $inst]
    }
  }
  if {$result eq ""} {
    set result [list none ""]
  }
  set ::source_of($start) $result
  return $result
}

# GATES
set gates {}
set root_gates {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  lappend gates $inst
  lassign [clock_source [[$inst findITerm CLK] getNet]] kind source
  if {$root_port ne "" && $kind eq "port" && $source eq $root_port} {
    lappend root_gates $inst
  }
}

# The level's own gate must stand alone at the clock port, and every other gate
# must take its clock from it.
if {$root_port ne ""} {
  if {[llength $root_gates] != 1} {
    fail "[llength $root_gates] clock gates at port $root_port, not 1: [lmap inst $root_gates {$inst getName}]"
  }
  set misplaced 0
  foreach inst $gates {
    if {$inst in $root_gates} {
      continue
    }
    lassign [clock_source [[$inst findITerm CLK] getNet]] kind source
    if {$kind ne "gate" || $source ni $root_gates} {
      if {$misplaced < 5} {
        set from [expr {$kind eq "port" ? $source : ($kind in {gate logic} ? [$source getName] : "nothing")}]
        fail "unit gate [$inst getName] is clocked from $kind $from, not from the slice gate"
      }
      incr misplaced
    }
  }
  puts "unit gates [expr {[llength $gates] - [llength $root_gates]}], clocked elsewhere $misplaced"
}

# FLOPS
set flops 0
set latches 0
set behind_unit_gate 0
set behind_root_gate 0
set ungated 0
set ungated_named {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DHL|DLL)} $master]} {
    incr latches
    continue
  }
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  incr flops
  lassign [clock_source [[$inst findITerm CLK] getNet]] kind source
  if {$kind eq "gate" && $source in $root_gates} {
    incr behind_root_gate
  } elseif {$kind eq "gate"} {
    incr behind_unit_gate
  } else {
    incr ungated
    if {[llength $ungated_named] < 5} {
      lappend ungated_named "[$inst getName] ($kind)"
    }
  }
}
if {$flops == 0} {
  fail "no flops in $design"
}

set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jec_slice"} {
    incr slices
  }
}

# RESULT
set share [expr {$flops ? 100.0 * $behind_unit_gate / $flops : 0.0}]
puts [format "%s: %d flops, %d behind unit gates (%.2f%%), %d behind the slice gate alone, %d ungated, %d latches, %d gates" \
  $design $flops $behind_unit_gate $share $behind_root_gate $ungated $latches [llength $gates]]
foreach text $ungated_named {
  puts "  ungated: $text"
}
if {$share < $minimum_pct} {
  fail [format "%.2f%% of the flops of %s are behind unit gates, under %s%%" $share $design $minimum_pct]
}

set figures [open $::env(TARGET_FIGURES) w]
puts $figures "design $design"
puts $figures "flops $flops"
puts $figures "gated $behind_unit_gate"
puts $figures "slices $slices"
close $figures

# WHOLE BLOCK
# The top adds each placed slice's own count.
if {[info exists ::env(TARGET_SLICE_FIGURES)]} {
  set slice_figures [open $::env(TARGET_SLICE_FIGURES)]
  array set slice {}
  while {[gets $slice_figures line] >= 0} {
    lassign $line key value
    set slice($key) $value
  }
  close $slice_figures
  if {![info exists slice(flops)] || ![info exists slice(gated)] || $slice(flops) == 0} {
    fail "no slice figures in $::env(TARGET_SLICE_FIGURES)"
  } elseif {$slices == 0} {
    fail "no slice instances in $design"
  } else {
    set total_flops [expr {$flops + $slices * $slice(flops)}]
    set total_gated [expr {$behind_unit_gate + $slices * $slice(gated)}]
    set total_share [expr {100.0 * $total_gated / $total_flops}]
    puts [format "whole block (%d slices): %d flops, %d behind unit gates (%.2f%%)" \
      $slices $total_flops $total_gated $total_share]
    if {$total_share < $minimum_pct} {
      fail [format "%.2f%% of the block's flops are behind unit gates, under %s%%" $total_share $minimum_pct]
    }
  }
}

if {[llength $failures]} {
  puts "GATING CHECK FAIL: [llength $failures] findings"
  exit 1
}
puts "GATING CHECK PASS"
