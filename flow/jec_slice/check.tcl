source flow/common/libraries.tcl

read_libraries slow
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

# UTILIZATION
# The floorplan gives 63% to synthesized cells and memories; repair and buffers
# may add up to seven points by placement. Fillers of a routed layout are not
# counted.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $used / $core_area}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization > 70.0} {
  fail [format "utilization %.1f%% is over 70%%" $utilization]
}

# MEMORIES
# Orientation by kind and index, inside the die, and a 2 um keep-out that no
# standard cell enters.
set die [$block getDieArea]
set halo [expr {round(2.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set orientation [$inst getOrient]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      regexp {half\D*(\d+)} $name -> half
      set expected [expr {$half == 0 ? "MY" : "R0"}]
    }
    fakeram7_256x32 {
      set expected R0
    }
    fakeram7_64x28 {
      regexp {tag\D*(\d+)} $name -> way
      set expected [expr {$way % 2 == 0 ? "MY" : "R0"}]
    }
    default {
      set expected ""
      fail "unexpected block $name"
    }
  }
  if {$orientation ne $expected} {
    fail "$name is $orientation, not $expected"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
}
if {[llength $macros] != 16} {
  fail "[llength $macros] memories, not 16"
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
        && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      if {$intruders < 5} {
        fail "[$inst getName] lies within the keep-out of [$macro getName]"
      }
      incr intruders
    }
  }
}
puts "keep-out intruders $intruders"

# PINS
# Signal pins on the south edge on M3 or M5, supply pins on M6.
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne "M6"} {
          fail "supply pin [$bterm getName] on $layer"
        }
      } else {
        if {$layer ni {M3 M5}} {
          fail "pin [$bterm getName] on $layer"
        }
        if {[$box yMin] != [$die yMin]} {
          fail "pin [$bterm getName] is not on the south edge"
        }
      }
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through scan flops, buffers and
# inverters only, and every scan flop lies on exactly one chain.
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
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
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

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set on_chain 0
array set seen {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm scan_out\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_out\[$chain\] is not connected"
    continue
  }
  lassign [driver_through_buffers [$port getNet]] kind source
  set length 0
  while {$kind eq "inst"} {
    if {![string match SDFH* [[$source getMaster] getName]]} {
      fail "chain $chain passes [$source getName] ([[$source getMaster] getName])"
      break
    }
    if {[info exists seen([$source getName])]} {
      fail "chain $chain meets [$source getName] twice"
      break
    }
    set seen([$source getName]) $chain
    incr length
    set input [[$source findITerm SI] getNet]
    if {$input eq "NULL"} {
      fail "[$source getName] has an open scan input"
      break
    }
    lassign [driver_through_buffers $input] kind source
  }
  if {$kind eq "port" && $source ne "scan_in\[$chain\]"} {
    fail "chain $chain starts at $source"
  } elseif {$kind eq "none"} {
    fail "chain $chain has an undriven link"
  }
  puts "chain $chain: $length flops"
  incr on_chain $length
}
if {$on_chain != [llength $scan_flops]} {
  fail "[expr {[llength $scan_flops] - $on_chain}] of [llength $scan_flops] scan flops are on no chain"
}
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  fail "$plain flip-flops are not scan flops"
}

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] findings"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
