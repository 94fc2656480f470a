# PORT PINS
# Bits of a port in index order, found by query on the block's terminals.
proc port_bits {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      lappend found [list 0 $bterm_name]
    } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
      lappend found [list $index $bterm_name]
    }
  }
  if {![llength $found]} {
    error "no port $name"
  }
  lmap bit [lsort -integer -index 0 $found] { lindex $bit 1 }
}

# Places the pins in the given order along one edge of the die, spread evenly,
# alternating between the two vertical layers M3 and M5 and kept on their
# tracks. Every signal port of the block must be in the list exactly once.
proc place_pins_in_order {names edge} {
  set block [ord::get_db_block]
  set all {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend all [$bterm getName]
  }
  if {[lsort $all] ne [lsort $names] || [llength [lsort -unique $names]] != [llength $names]} {
    set missing [lmap name $all { expr {$name in $names ? [continue] : $name} }]
    error "pin order and ports differ; not in the order: [lrange $missing 0 9]"
  }

  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  set margin 2.0
  set pitch [expr {($die_width - 2 * $margin) / [llength $names]}]
  set tracks {M3 {0.009 0.036 0.018} M5 {0.012 0.048 0.024}}
  set depth 0.3
  set y [expr {$edge eq "south" ? $depth / 2 : $die_height - $depth / 2}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M5" : "M3"}]
    lassign [dict get $tracks $layer] offset track width
    set x [expr {$margin + ($index + 0.5) * $pitch}]
    set x [expr {$offset + round(($x - $offset) / $track) * $track}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $depth]
    incr index
  }
  puts [format "pins: %d on the %s edge, %.3f um apart" [llength $names] $edge $pitch]
}
