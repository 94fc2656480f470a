# THRESHOLD VOLTAGE SHARE
# Repair takes SLVT cells wherever a path is late, so afterwards the SLVT cells
# with the most setup slack go back to their LVT twins until at most the given
# share of the logic cells is SLVT.
proc limit_slvt_share {share} {
  set block [ord::get_db_block]
  set logic 0
  set slvt {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      lappend slvt [list $inst [instance_slack $inst]]
    }
  }
  set excess [expr {[llength $slvt] - int(floor($share * $logic))}]
  set swapped 0
  foreach entry [lsort -real -decreasing -index 1 $slvt] {
    if {$swapped >= $excess} {
      break
    }
    set inst [lindex $entry 0]
    set twin [regsub {_SL$} [[$inst getMaster] getName] {_L}]
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$twin]
    incr swapped
  }
  puts [format "threshold: %d of %d logic cells were SLVT, %d moved to LVT" [llength $slvt] $logic [expr {max($swapped, 0)}]]
}

# Worst setup slack at the cell's outputs; a cell that times nothing counts as
# having all the time there is.
proc instance_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
