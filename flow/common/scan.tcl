# SCAN FLOP SWAP
# Each DFFHQNx<n> becomes the SDFHx<n> of its threshold voltage, which has the
# same QN output, with its scan enable on the scan_en port. The scan inputs stay
# open until the chains are stitched after the first global placement.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan twin of $name"
    }
    set inst [replace_master $inst $scan_master]
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  set left [llength [lmap inst [$block getInsts] {
    expr {[string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]]
  if {$left} {
    error "$left flip-flops have no scan twin"
  }
  puts "scan: $swapped flip-flops swapped"
}

# The scan flop has more pins, so it takes the place and name of the old
# instance as a new one.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  $inst setOrient $orientation
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  return $inst
}

# SCAN CHAIN STITCH
# The flops are cut into vertical stripes of equal count, one a chain, and each
# stripe is walked in a snake from its bottom to its top; chain i runs from
# scan_in[i] to scan_out[i]. The scan flop has only QN, so each link inverts.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set band [expr {[[[lindex [$block getRows] 0] getSite] getHeight] * 8}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lrange $flops $first $last]

    # Snake by bands of eight rows: west to east, then east to west.
    set ordered {}
    foreach flop $stripe {
      lassign $flop inst x y
      set level [expr {$y / $band}]
      lappend ordered [list $inst [expr {$level % 2 ? -$x : $x}] $level]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 2 $ordered]

    set previous [scan_port_net scan_in\[$chain\]]
    foreach entry $ordered {
      set inst [lindex $entry 0]
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [flop_output_net $inst]
    }
    set out_port [$block findBTerm scan_out\[$chain\]]
    set old [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    remove_tie_net $old
  }
  puts "scan: $total flops in $chains chains"
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc flop_output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_out]
    $output connect $net
  }
  return $net
}

# A scan output of the source is tied low; its tie cell goes once unread.
proc remove_tie_net {net} {
  if {$net eq "NULL"} {
    return
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    return
  }
  foreach driver $drivers {
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}
