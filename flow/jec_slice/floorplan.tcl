source flow/jec_slice/setup.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl

read_verilog $::env(FLOW_DIR)/1_synth.v
link_design jec_slice
slice_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value grid} {
  expr {round(ceil($value / $grid - 1e-6)) * $grid}
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# MACROS BY KIND
set data_macros {}
set check_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    fakeram_256x128 { lappend data_macros $inst }
    fakeram7_256x32 { lappend check_macros $inst }
    fakeram7_64x28 { lappend tag_macros $inst }
  }
}
if {[llength $data_macros] != 8 || [llength $check_macros] != 4 || [llength $tag_macros] != 4} {
  error "expected 8 data, 4 check and 4 tag memories, found [llength $data_macros], [llength $check_macros] and [llength $tag_macros]"
}

# Sector, half and way come from the names of the source's generate loops
# (g_sector[s].g_half[h], g_tag[w]).
proc sector_of {inst} {
  if {![regexp {sector\D*(\d+)} [$inst getName] -> sector]} {
    error "no sector index in memory [$inst getName]"
  }
  return $sector
}
proc half_of {inst} {
  if {![regexp {half\D*(\d+)} [$inst getName] -> half]} {
    error "no half index in memory [$inst getName]"
  }
  return $half
}
proc way_of {inst} {
  if {![regexp {(?:way|tag)\D*(\d+)} [$inst getName] -> way]} {
    error "no way index in memory [$inst getName]"
  }
  return $way
}

# DIE SIZE
# The core width follows the four sector columns: two data memories and the
# channel between them for the sector's read and write registers. The height
# gives 63% utilization, standard cells (after the scan swap) and memories
# over the core, but never less than the stack of a data and a check memory
# above the port logic.
lassign [size_of fakeram_256x128] data_width data_height
lassign [size_of fakeram7_256x32] check_width check_height
lassign [size_of fakeram7_64x28] tag_width tag_height
set halo 2.0
set data_sites [expr {int(ceil($data_width / $site_width - 1e-6))}]
# A 16 um channel (297 sites) makes the die about 200 um wide, which the
# 2,284 pins of the port edge need at 0.086 um apart.
set channel_sites 297
set column [expr {(2 * $data_sites + $channel_sites) * $site_width}]
set channel [expr {$channel_sites * $site_width}]
set core_width [expr {4 * $column}]
set inset [expr {4 * $row_height}]

# Every flop grows by the scan mux, taken at the smallest drive.
lassign [size_of DFFHQNx1_ASAP7_75t_R] flop_width
lassign [size_of SDFHx1_ASAP7_75t_R] scan_flop_width
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
}
set scan_area [expr {$flops * ($scan_flop_width - $flop_width) * $row_height}]
set utilization 0.63
set needed_height [expr {($cell_area + $scan_area + $macro_area) / $utilization / $core_width}]
# Rows under the check memories hold the port buffers and port registers.
set port_strip 10.0
set stack_height [expr {$data_height + $check_height + 2 * $halo + $port_strip}]
set core_height [snap [expr {max($needed_height, $stack_height)}] [expr {2 * $row_height}]]
set die_width [expr {$core_width + 2 * $inset}]
set die_height [expr {$core_height + 2 * $inset}]
puts [format "floorplan: %d flops, cells %.1f um2 + scan %.1f um2, memories %.1f um2" \
  $flops $cell_area $scan_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.3f needed at %.0f%%, stack %.3f), die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $needed_height [expr {100 * $utilization}] $stack_height $die_width $die_height \
  [expr {100 * ($cell_area + $scan_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset $inset [expr {$inset + $core_width}] [expr {$inset + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
slice_layers

# DATA MEMORIES
# One column a sector along the edge away from the ports, the pair mirrored
# about the channel (MY left, R0 right) so that both pin edges face it.
set data_y [expr {$inset + floor(($core_height - $data_height) / $row_height) * $row_height}]
foreach inst $data_macros {
  set sector [sector_of $inst]
  set half [half_of $inst]
  set left [expr {$inset + $sector * $column}]
  if {$half == 0} {
    set x $left
    set orientation MY
  } else {
    set x [expr {$left + ($data_sites + $channel_sites) * $site_width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $data_y] -orientation $orientation
}

# CHECK MEMORIES
# Below the inner end of each pair, centred on its channel.
set check_y [expr {floor(($data_y - $halo - $check_height) / $row_height) * $row_height}]
foreach inst $check_macros {
  set sector [sector_of $inst]
  set x [expr {$inset + $sector * $column + $data_sites * $site_width + ($channel - $check_width) / 2}]
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $check_y] -orientation R0
}

# TAG MEMORIES
# A two by two block in the middle of the port edge, each column's pins facing
# the compare logic between them.
set tag_gap 5.0
set tag_y [expr {$inset + 20 * $row_height}]
set tag_row_gap [expr {12 * $row_height}]
foreach inst $tag_macros {
  set way [way_of $inst]
  set row [expr {$way / 2}]
  set y [expr {$tag_y + $row * ($tag_height + $tag_row_gap)}]
  if {$way % 2 == 0} {
    set x [expr {$die_width / 2 - $tag_gap / 2 - $tag_width}]
    set orientation MY
  } else {
    set x [expr {$die_width / 2 + $tag_gap / 2}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] [snap $y $row_height]] -orientation $orientation
}

# KEEP-OUTS
# Rows are cut under the memories and within the halo around them.
foreach inst [concat $data_macros $check_macros $tag_macros] {
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
source flow/jec_slice/pin_order.tcl
place_pins_in_order [slice_pin_order] south

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# POWER GRID
source flow/jec_slice/pdn.tcl

# SCAN FLOPS
swap_scan_flops

write_stage 2_floorplan
report_stage 2_floorplan
