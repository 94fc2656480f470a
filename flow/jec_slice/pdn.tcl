# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 and M2 rails along the rows, M5 and M6 straps over the whole core, and the
# block's supply pins on the M6 straps for the top to join. The M5 straps are
# 2.7 um apart, so that the rails between them stay within the slice's share
# of IR drop when every lookup goes to this slice.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORY GRID
# The memories' supply pins are M4 bars across their width. M5 straps every
# 2.7 um cross them, so that the narrow check memories meet several.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# A tag memory is 6 um tall and meets only one or two M6 straps of each net,
# yet draws as much as a data memory on every lookup. Its M5 straps are wider
# and twice as dense, for more vias at each step down.
define_pdn_grid -name tags -voltage_domains CORE -macro -cells {fakeram7_64x28} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid tags -layer M5 -width 0.216 -spacing 0.144 -pitch 1.35 -offset 0.6
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}

pdngen

# Every rail, strap and memory pin must hang together.
check_power_grid -net VDD
check_power_grid -net VSS
