foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(TARGET_DEF)

set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc area {box} {
  expr {[microns [$box dx]] * [microns [$box dy]]}
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$die dx] <= 0 || [$die dy] <= 0} {
  fail "$design has no die area"
}
if {[$core dx] <= 0 || [$core dy] <= 0} {
  fail "$design has no core area (no rows)"
}

# UTILIZATION
# Standard cells, taps and the parts of blocks inside the core over the core,
# as sign-off counts it, and standard cells and taps over the rows that no
# block covers. Fill and decap cells are left out of both.
array set used {cells 0.0 taps 0.0 blocks 0.0 fill 0.0}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set used(blocks) [expr {$used(blocks) + [microns $width] * [microns $height]}]
    }
  } elseif {$type eq "CORE_SPACER"} {
    set used(fill) [expr {$used(fill) + $size}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set used(taps) [expr {$used(taps) + $size}]
  } elseif {[string match CORE* $type]} {
    set used(cells) [expr {$used(cells) + $size}]
    incr cell_count
  }
}
if {$cell_count == 0} {
  fail "$design has no standard cells"
}

# Rows less the parts that blocks cover give the area open to standard cells.
set row_area 0.0
set row_area_blocked 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [area $box]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set other [$inst getBBox]
    set width [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
    set height [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
    if {$width > 0 && $height > 0} {
      set row_area_blocked [expr {$row_area_blocked + [microns $width] * [microns $height]}]
    }
  }
}
set open_area [expr {$row_area - $row_area_blocked}]
if {$open_area <= 0.0} {
  fail "$design has no rows open to standard cells"
}

# CHANNELS
# Where the level holds partitions, the gap from each to its nearest neighbour
# to the east in the same row.
set channels {}
set blocks {}
foreach inst [$block getInsts] {
  if {[info exists ::env(TARGET_CHANNEL_MAX_UM)] && [[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
foreach inst $blocks {
  set box [$inst getBBox]
  set nearest ""
  foreach other $blocks {
    set other_box [$other getBBox]
    if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] == [$box yMin]} {
      set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
  }
  if {$nearest ne ""} {
    lappend channels $nearest
  }
}
if {[info exists ::env(TARGET_CHANNEL_MAX_UM)]} {
  if {[llength $blocks] == 0 || [llength $channels] == 0} {
    fail "$design has no channels between hardened blocks"
  }
  foreach gap $channels {
    if {$gap > $::env(TARGET_CHANNEL_MAX_UM)} {
      fail [format "channel of %.3f um, over %s um" $gap $::env(TARGET_CHANNEL_MAX_UM)]
    }
  }
}

# FIGURES
set core_area [area $core]
set utilization [expr {$core_area > 0 ? 100.0 * ($used(cells) + $used(taps) + $used(blocks)) / $core_area : 0.0}]
set cell_utilization [expr {$open_area > 0 ? 100.0 * ($used(cells) + $used(taps)) / $open_area : 0.0}]
set lines {}
lappend lines [format "die_um %.3f x %.3f" [microns [$die dx]] [microns [$die dy]]]
lappend lines [format "aspect %.3f" [expr {double([$die dx]) / max([$die dy], 1)}]]
lappend lines [format "core_um %.3f x %.3f" [microns [$core dx]] [microns [$core dy]]]
lappend lines [format "utilization_pct %.2f" $utilization]
lappend lines [format "open_row_area_um2 %.1f" $open_area]
lappend lines [format "cell_utilization_pct %.2f" $cell_utilization]
lappend lines [format "cell_area_um2 %.1f" $used(cells)]
lappend lines [format "tap_area_um2 %.1f" $used(taps)]
lappend lines [format "block_area_um2 %.1f" $used(blocks)]
lappend lines [format "fill_area_um2 %.1f" $used(fill)]
lappend lines "standard_cells $cell_count"
if {[llength $channels]} {
  lappend lines [format "channels %d, %.3f to %.3f um" [llength $channels] \
    [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
}
set figures [open $::env(TARGET_FIGURES) w]
foreach line $lines {
  puts "$design $line"
  puts $figures $line
}
close $figures

if {[llength $failures]} {
  puts "LAYOUT FIGURES FAIL: [llength $failures] findings"
  exit 1
}
