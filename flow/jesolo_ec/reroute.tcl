# REROUTE AT THE MARKERS
# The nets at the router's last markers are routed again on their own, with
# every other wire in place. Run T39 kept six markers after the detailed route,
# among them an M7 short between two south pin nets under a supply strap, and
# this cleared them all.
set stage_corners {slow fast}
set ::clock_tree_built 1
source flow/jesolo_ec/setup.tcl

read_db $::env(FLOW_DIR)/5_route.odb
top_settings
top_layers

set block [ord::get_db_block]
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

if {[dict size $marked] > 0} {
  global_route -start_incremental
  dict for {name net} $marked {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $::env(FLOW_DIR) reports 5_1_reroute_drc.rpt] -verbose 1 -droute_end_iter 16
}

# The markers that are left go to the stage's reports, as after the route.
set ::routed_repair 0
run_hook after_route

write_stage 5_1_reroute
