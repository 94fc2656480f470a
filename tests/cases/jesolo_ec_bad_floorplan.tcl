source flow/common/libraries.tcl

read_libraries slow
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# NORTH SLICE MIRRORED
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "jec_slice" && [regexp {1[^\d]*$} [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
  }
}

# SLICE 4 MOVED EAST
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jec_slice" && [regexp {4[^\d]*$} [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $location 0] + 10000}] [lindex $location 1]
    $inst setPlacementStatus FIRM
  }
}

# SCAN INPUT OPENED
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
[$flop findITerm SI] disconnect

# FLOP MOVED OVER SLICE 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jec_slice" && [regexp {0[^\d]*$} [$inst getName]]} {
    set box [$inst getBBox]
    $flop setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# SLVT BEYOND ITS SHARE
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr logic
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$slvt > 0.4 * $logic} {
    break
  }
  if {[regexp {^(INV|BUF)\w*_ASAP7_75t_(R|L)$} $name]} {
    replace_cell [get_cells [$inst getName]] [get_lib_cells */[regsub {_(R|L)$} $name _SL]]
    incr slvt
  }
}

write_db $::env(BAD_DB)
