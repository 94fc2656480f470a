# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# BUMPS
# Bumps stand on a 50 um grid centred on the die, VDD and VSS alternating in both
# directions. Each bump centre lies midway between a VDD and a VSS strap of M9,
# so its 16 um pad covers two straps of its own net.
set bump_pitch 50.0
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set bump_rows [expr {int(floor($die_height / $bump_pitch))}]
set bump_x0 [expr {round(($die_width - ($bump_columns - 1) * $bump_pitch) / 2 * 1000) / 1000.0}]
set bump_y0 [expr {round(($die_height - ($bump_rows - 1) * $bump_pitch) / 2 * 1000) / 1000.0}]

# CORE GRID
# M5 and M6 feed the rails in the spine, M7 crosses the slices and lands on
# their M6 supply pins, and M8 and M9 carry power alone.
define_pdn_grid -name core -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# The strap pairs of M8 and M9 repeat every 10 um, which divides the bump pitch,
# so every bump has the same straps under it.
set strap_width 1.6
set strap_pitch 10.0
set m9_offset [expr {fmod($bump_x0 - 2.5 - $core_margin, $strap_pitch)}]
set m8_offset [expr {fmod($bump_y0 - 2.5 - $core_margin, $strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset $m9_offset

# Via arrays above M6 need wider cut pitches than the defaults, which break
# the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
define_pdn_grid -name slice -macro -cells jec_slice -voltage_domains Core -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# BUMP FEED POINTS
# Each bump feeds the grid at three points on each of its own net's M9 straps
# under the pad. They are written as the power sources of the sign-off
# configuration.
set feed_points {VDD {} VSS {}}
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set straps [expr {$net eq "VDD" ? [list [expr {$x - 2.5}] [expr {$x + 7.5}]] : [list [expr {$x + 2.5}] [expr {$x - 7.5}]]}]
    foreach strap_x $straps {
      foreach dy {-6.0 0.0 6.0} {
        dict lappend feed_points $net [format {  ["M9", %.3f, %.3f],} $strap_x [expr {$y + $dy}]]
      }
    }
  }
}
set feed_file [open $::env(FLOW_DIR)/bump_feed_points.toml w]
dict for {net points} $feed_points {
  puts $feed_file "sources.$net = \["
  puts $feed_file [join $points "\n"]
  puts $feed_file "\]"
}
close $feed_file
