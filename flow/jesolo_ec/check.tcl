source flow/common/libraries.tcl

read_libraries slow
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

# SLICES
# Eight slices, 0 to 3 in the west half and 4 to 7 in the east, the north row R0
# and the south row MX, inside the die.
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "jec_slice"} {
    continue
  }
  regexp {(\d+)[^\d]*$} [$inst getName] -> index
  dict set slices $index $inst
  set box [$inst getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {($index < 4) != ($middle_x < $die_middle_x)} {
    fail "slice $index lies in the wrong half"
  }
  set expected [expr {$middle_y > $die_middle_y ? "R0" : "MX"}]
  if {[$inst getOrient] ne $expected} {
    fail "slice $index is [$inst getOrient], not $expected"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "slice $index lies outside the die"
  }
}
if {[dict size $slices] != 8} {
  fail "[dict size $slices] slices, not 8"
}

# CHANNELS
# Each slice stands at most 12 um from its nearest neighbour to the east in the
# same row.
set boxes [lmap {index inst} $slices { $inst getBBox }]
foreach box $boxes {
  set nearest ""
  foreach other $boxes {
    if {[$other xMin] > [$box xMax] && [$other yMin] == [$box yMin]} {
      set gap [microns [expr {[$other xMin] - [$box xMax]}]]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
  }
  if {$nearest ne "" && $nearest > 12.0} {
    fail [format "channel of %.3f um between slices" $nearest]
  }
}

# KEEP-OUTS
# Standard cells stand only in the spine and in the port strip below the south
# row, never over a slice or in a channel.
set spine_bottom 0
set spine_top [$die yMax]
set strip_top [$die yMax]
foreach box $boxes {
  if {[$box yMax] < $die_middle_y} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    set strip_top [expr {min($strip_top, [$box yMin])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set strays 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set in_spine [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
  set in_strip [expr {[$box yMax] <= $strip_top}]
  if {!$in_spine && !$in_strip} {
    if {$strays < 5} {
      fail "[$inst getName] lies outside the spine and the port strip"
    }
    incr strays
  }
}
puts "cells $cells, outside the spine and the port strip $strays"

# PINS
# Port-side pins and the core reset on M7 in the middle 300 um of the south
# edge, the others on M6 on the west edge.
set south_left [expr {$die_middle_x - round(150.0 * $dbu)}]
set south_right [expr {$die_middle_x + round(150.0 * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set south [regexp {^(lkp|rsp|frq|frt)_|^rst_n$} $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$south} {
        if {$layer ne "M7" || [$box yMin] != [$die yMin] || [$box xMin] < $south_left || [$box xMax] > $south_right} {
          fail "pin $name is not on M7 in the middle of the south edge"
        }
      } elseif {$layer ne "M6" || [$box xMin] != [$die xMin]} {
        fail "pin $name is not on M6 on the west edge"
      }
    }
  }
}

# ROUTING LAYERS
# Signals are routed on M2 to M7, so M8 and M9 carry only the supplies.
set tech [[ord::get_db] getTech]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top_layer ne "M7"} {
  fail "signals are routed up to $top_layer, not M7"
}

# THRESHOLD VOLTAGES
# At most 35% of the logic cells are SLVT.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / max($logic_cells, 1)}]
puts [format "SLVT %d of %d logic cells (%.1f%%)" $slvt_cells $logic_cells $slvt_share]
if {$slvt_share > 35.0} {
  fail [format "SLVT is %.1f%% of the logic cells" $slvt_share]
}

# SCAN CHAINS
# Core chain i runs from scan_in[i] through chain i of the slices and then top
# flops to scan_out[i], and chain 16 from scan_in[16] through the aclk flops to
# scan_out[16], through scan flops, buffers and inverters only. Walked backwards
# from the output, every scan flop must lie on a chain.
proc driver_through_buffers {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      continue
    }
    return [list inst $inst]
  }
}

proc walk_chain {chain slices_expected} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_out\[$chain\] is not connected"
    return 0
  }
  lassign [driver_through_buffers [$port getNet]] kind source
  set length 0
  set slices 0
  while {$kind eq "inst"} {
    set master [[$source getMaster] getName]
    if {$master eq "jec_slice"} {
      incr slices
      set input [[$source findITerm "scan_in\[$chain\]"] getNet]
    } elseif {[string match SDFH* $master]} {
      if {[info exists ::seen([$source getName])]} {
        fail "chain $chain meets [$source getName] twice"
        return $length
      }
      set ::seen([$source getName]) $chain
      incr length
      set input [[$source findITerm SI] getNet]
    } else {
      fail "chain $chain passes [$source getName] ($master)"
      return $length
    }
    if {$input eq "NULL"} {
      fail "[$source getName] has an open scan input"
      return $length
    }
    lassign [driver_through_buffers $input] kind source
  }
  if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
    fail "chain $chain does not start at scan_in\[$chain\]"
  }
  if {$slices != $slices_expected} {
    fail "chain $chain passes $slices slices, not $slices_expected"
  }
  puts "chain $chain: $length top flops, $slices slices"
  return $length
}

array set seen {}
set on_chain 0
for {set chain 0} {$chain < 16} {incr chain} {
  incr on_chain [walk_chain $chain 8]
}
incr on_chain [walk_chain 16 0]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name]} {
    incr plain_flops
  }
}
if {$on_chain != $scan_flops} {
  fail "[expr {$scan_flops - $on_chain}] of $scan_flops scan flops are on no chain"
}
if {$plain_flops} {
  fail "$plain_flops flops have no scan input"
}

# RESULT
if {[llength $failures]} {
  puts "CHECK FAIL: [llength $failures] findings"
  exit 1
}
puts "CHECK PASS"
