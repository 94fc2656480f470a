# REROUTE
# Nets are routed again on their own, with every other wire in place. Run T39
# kept six markers after the detailed route, among them an M7 short between
# two south pin nets under a supply strap, and six port nets ran two to three
# times their straight length round the same straps (frt_data[422] 504 um
# for 155 um, 1.08 ns of slew). Both passes left them clean and straight.
set stage_corners {slow fast}
set ::clock_tree_built 1
source flow/jesolo_ec/setup.tcl

read_db $::env(FLOW_DIR)/5_route.odb
top_settings
top_layers
set block [ord::get_db_block]
set reports [file join $::env(FLOW_DIR) reports]

proc reroute {nets report} {
  if {[llength $nets] == 0} {
    return
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 16
}

# NETS AT THE MARKERS
set marked [dict create]
foreach category [$block getMarkerCategories] {
  if {[$category getName] ne "DRC"} {
    continue
  }
  foreach rule [$category getMarkerCategories] {
    foreach marker [$rule getMarkers] {
      foreach source [$marker getSources] {
        if {[catch {$source getSigType} kind] || $kind in {POWER GROUND}} {
          continue
        }
        dict set marked [$source getName] $source
      }
    }
  }
}
puts "reroute: [dict size $marked] nets at the router's markers"
reroute [dict values $marked] $reports/5_1_reroute_drc.rpt
set ::routed_repair 0
run_hook after_route

# PORT NETS THAT GO ROUND
# A port net whose wire is over twice the way from its pin to its farthest
# load, and 20 um more, is routed again.
set detours {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set length [expr {[[$net getWire] getLength] / 1000.0}]
  set pin [$bterm getBBox]
  set reach 0.0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set reach [expr {max($reach, (abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])) / 1000.0)}]
  }
  if {$length > 2.0 * $reach + 20.0} {
    lappend detours $net
    puts [format "reroute: %s runs %.1f um for %.1f um" [$net getName] $length $reach]
  }
}
reroute $detours $reports/5_1_reroute_ports_drc.rpt

# The markers that are left go to the stage's reports, as after the route.
run_hook after_route

write_stage 5_1_reroute
