source flow/jesolo_ec/setup.tcl
source flow/jesolo_ec/scan.tcl

read_verilog $::env(FLOW_DIR)/1_synth.v
link_design jesolo_ec
top_settings

# SLICES BY QUERY
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jec_slice"} {
    regexp {(\d+)[^\d]*$} [$inst getName] -> index
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 8} {
  error "expected 8 slices, found [dict size $slices]"
}
set slice_master [[dict get $slices 0] getMaster]
set dbu [$block getDbUnitsPerMicron]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# The port edge is the slice edge nearest the mean of its signal pins.
set pin_y_sum 0.0
set pin_count 0
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
  set box [$mterm getBBox]
  set pin_y_sum [expr {$pin_y_sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  incr pin_count
}
set ports_on_bottom [expr {$pin_y_sum / $pin_count < $slice_height / 2}]

# DIE
# Every top wire runs east-west in the spine, over the slices only on M7.
set spine_height 100.0
set channel_width 12.0
set south_strip 10.0
set edge_margin 5.0
set north_margin 5.0
set core_margin 1.08
set row_halo 2.0
# Slice origins step by 0.576 um, the least common multiple of the track
# pitches of M2 to M7 (36, 48 and 64 nm), so that every slice's pins lie on
# the top's tracks. An origin off the M3 grid left the router no way into any
# of that slice's M3 pins.
set x_grid 0.576
set y_grid 0.54

proc snap {value grid} {
  expr {round(ceil($value / $grid - 1e-9) * $grid * 1000) / 1000.0}
}

# Columns step by a whole number of grid units, so that no channel grows past
# its width when the slices are snapped to the grid.
set west_x [snap $edge_margin $x_grid]
set column_pitch [expr {floor(($slice_width + $channel_width) / $x_grid + 1e-9) * $x_grid}]
set die_width [snap [expr {$west_x + 3 * $column_pitch + $slice_width + $edge_margin}] $x_grid]
set south_y [snap $south_strip $y_grid]
set north_y [snap [expr {$south_y + $slice_height + $spine_height}] $y_grid]
set die_height [snap [expr {$north_y + $slice_height + $north_margin}] $y_grid]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
top_layers
puts "die $die_width x $die_height um, slice $slice_width x $slice_height um, channel [format %.3f [expr {$column_pitch - $slice_width}]] um"

# SLICE PLACEMENT
# Slices 0 to 3 fill the western columns and 4 to 7 the eastern ones, in a
# serpentine so that each scan chain steps between neighbours. The south row is
# mirrored so that both rows show their port edge to the spine in one bit order.
set spine_bottom [expr {$south_y + $slice_height}]
set spine_top $north_y
set north_orient [expr {$ports_on_bottom ? "R0" : "MX"}]
set south_orient [expr {$ports_on_bottom ? "MX" : "R0"}]
set columns {0 0 1 1 2 2 3 3}
set rows {south north north south south north north south}
foreach index {0 1 2 3 4 5 6 7} {
  set column [lindex $columns $index]
  set x [expr {round(($west_x + $column * $column_pitch) * 1000) / 1000.0}]
  if {[lindex $rows $index] eq "south"} {
    place_macro -macro_name [[dict get $slices $index] getName] -location [list $x $south_y] -orientation $south_orient -exact
  } else {
    place_macro -macro_name [[dict get $slices $index] getName] -location [list $x $north_y] -orientation $north_orient -exact
  }
  [dict get $slices $index] setPlacementStatus FIRM
}

# ROWS
# Cells go only into the spine, so rows elsewhere are removed and the channels
# stay plain. The strip under the south pins holds no cells either: with a
# buffer for every south port there (runs T15 to T18), each signal turned down
# into the strip and back up onto M7, and the router left M7 shorts over the
# middle slices of the south row. Without them (run T24) it left none. Each
# south pin now runs straight up on M7 into the spine.
set spine_row_bottom [expr {$spine_bottom + $row_halo}]
set spine_row_top [expr {$spine_top - $row_halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {$bottom >= $spine_row_bottom && $top <= $spine_row_top} continue
  odb::dbRow_destroy $row
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo -halo_width_y $row_halo

# PINS
source flow/jesolo_ec/pins.tcl

# POWER GRID
source flow/jesolo_ec/pdn.tcl

# SCAN FLOPS
swap_scan_flops

# ENABLE REGISTERS
# Each slice's clk_en is registered beside the lookup pins, where the hash
# ends, and then has the whole next cycle to reach its slice. The eight
# registers are held to the spine's south side above the lookup pins, which lie
# at the die's middle, as far from the western slices as from the eastern ones.
proc register_behind {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
set lookup_x {}
foreach bterm [$block getBTerms] {
  if {[string match lkp_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend lookup_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set lookup_middle [expr {[tcl::mathop::+ {*}$lookup_x] / [llength $lookup_x]}]
set region_width 24.0
set region_height 15.0
set enable_region [odb::dbRegion_create $block enable_registers]
$enable_region setRegionType INCLUSIVE
odb::dbBox_create $enable_region \
  [expr {round(($lookup_middle - $region_width / 2) * $dbu)}] [expr {round($spine_row_bottom * $dbu)}] \
  [expr {round(($lookup_middle + $region_width / 2) * $dbu)}] [expr {round(($spine_row_bottom + $region_height) * $dbu)}]
set enable_group [odb::dbGroup_create $enable_region enable_registers]
dict for {index slice} $slices {
  set register [register_behind [[$slice findITerm clk_en] getNet]]
  if {$register eq "" || ![regexp {DFF|SDF} [[$register getMaster] getName]]} {
    error "no register drives clk_en of slice $index"
  }
  $enable_group addInst $register
}
puts [format "enable registers: region centred at x = %.3f um" $lookup_middle]

write_stage 2_floorplan
report_stage 2_floorplan
