source flow/common/pins.tcl

# PIN ORDER
# Byte b of the row carries sectors 0 to 3 side by side, bit 256*s + 8*b + k.
proc interleaved_bits {name} {
  set bits [port_bits $name]
  set order {}
  for {set byte 0} {$byte < 32} {incr byte} {
    for {set sector 0} {$sector < 4} {incr sector} {
      for {set k 0} {$k < 8} {incr k} {
        lappend order [lindex $bits [expr {256 * $sector + 8 * $byte + $k}]]
      }
    }
  }
  return $order
}

proc ordered_bits {names} {
  set order {}
  foreach name $names {
    lappend order {*}[port_bits $name]
  }
  return $order
}

# The lookup pins lie at the middle end of the pooling unit's group, so that the
# hash and the slices' enable registers behind them are as far from the western
# slices as from the eastern ones.
set pooling_pins [concat \
  [interleaved_bits rsp_data] \
  [ordered_bits {rsp_valid rsp_ready rsp_err rsp_mask rsp_id lkp_valid lkp_ready lkp_key lkp_mask lkp_id}]]
set noc_pins [concat \
  [interleaved_bits frt_data] \
  [ordered_bits {frt_valid frt_credit frt_tag frt_mask frq_valid frq_credit frq_key frq_mask frq_tag}]]
set west_pins [ordered_bits {
  scan_in scan_out scan_en test_mode clk aclk aresetn
  axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb axi_bvalid axi_bready axi_bresp
  axi_arvalid axi_arready axi_araddr axi_rvalid axi_rready axi_rdata axi_rresp
}]

# Every signal port must be placed exactly once.
set placed [concat $pooling_pins rst_n $noc_pins $west_pins]
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {[lsort $ports] ne [lsort $placed]} {
  error "pin order and ports differ"
}

# SOUTH EDGE
# Pins sit on every second M7 track, the pooling unit's west of the middle and
# the NoC port's east of it, 6 um apart.
set m7_pitch 0.064
set m7_offset 0.016
set south_pitch [expr {2 * $m7_pitch}]
set middle [expr {$die_width / 2}]
set first_track [expr {int(floor(($middle - 3.0 - [llength $pooling_pins] * $south_pitch - $m7_offset) / $m7_pitch))}]
set x [expr {$m7_offset + $first_track * $m7_pitch}]
foreach pin $pooling_pins {
  place_pin -pin_name $pin -layer M7 -location [list $x 0.25] -pin_size {0.032 0.5}
  set x [expr {$x + $south_pitch}]
}
puts "pooling pins from [format %.3f [expr {$x - [llength $pooling_pins] * $south_pitch}]] to [format %.3f $x] um"

# The core reset is shared with the pooling unit and the NoC port, and reaches
# the port registers of both groups in the cycle in which it falls, so its pin
# sits between the two groups.
set reset_track [expr {int(round(($middle - $m7_offset) / $m7_pitch))}]
place_pin -pin_name rst_n -layer M7 -location [list [expr {$m7_offset + $reset_track * $m7_pitch}] 0.25] -pin_size {0.032 0.5}
set first_track [expr {int(ceil(($middle + 3.0 - $m7_offset) / $m7_pitch))}]
set x [expr {$m7_offset + $first_track * $m7_pitch}]
foreach pin $noc_pins {
  place_pin -pin_name $pin -layer M7 -location [list $x 0.25] -pin_size {0.032 0.5}
  set x [expr {$x + $south_pitch}]
}
puts "noc pins from [format %.3f [expr {$x - [llength $noc_pins] * $south_pitch}]] to [format %.3f $x] um"

# WEST EDGE
# The clock pin sits at the middle of the spine's west end.
set m6_pitch 0.064
set m6_offset 0.016
set west_pitch [expr {6 * $m6_pitch}]
set clock_slot [lsearch $west_pins clk]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set first_track [expr {int(round(($spine_middle - $clock_slot * $west_pitch - $m6_offset) / $m6_pitch))}]
set y [expr {$m6_offset + $first_track * $m6_pitch}]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer M6 -location [list 0.25 $y] -pin_size {0.5 0.032}
  set y [expr {$y + $west_pitch}]
}
