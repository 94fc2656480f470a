# ROUTED LAYOUT CHECK
# Every net is routed, every supply pin reaches the grid, placement is legal,
# no endpoint is unconstrained and the router left no marker. Negative setup or
# hold slack fails unless signoff/pending lists it.
source flow/common/libraries.tcl

set level $::env(FLOW_DESIGN)
set folder $::env(FLOW_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $folder 6_final.odb]}]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    lappend pending [lindex $line 0]
  }
  close $stream
}
set failures 0

proc verdict {key good text} {
  global level pending failures
  set name ${level}_route_$key
  if {$good} {
    puts "PASS $name: $text"
  } elseif {$name in $pending} {
    puts "OPEN $name: $text, listed in signoff/pending"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

read_libraries {slow fast}
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PLACEMENT AND MACROS
set placement_error [catch {check_placement -verbose} message]
verdict placement [expr {!$placement_error}] [expr {$placement_error ? $message : "legal"}]

# SUPPLIES
# The top has no supply pins, since its bumps feed the M9 straps, so its grid
# is checked for connection alone. The grid check sees only the pins that are
# on the net, so a supply pin without a net is looked for first.
set loose [dict create VDD {} VSS {}]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      dict lappend loose [expr {$kind eq "POWER" ? "VDD" : "VSS"}] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach supply {VDD VSS} {
  set options {}
  if {[llength [[$block findNet $supply] getBTerms]] == 0} {
    lappend options -dont_require_terminals
  }
  set grid_error [catch {check_power_grid -net $supply {*}$options} message]
  set pins [dict get $loose $supply]
  if {[llength $pins] > 0} {
    verdict supply_$supply 0 "[llength $pins] supply pins without a net: [lrange $pins 0 4]"
  } else {
    verdict supply_$supply [expr {!$grid_error}] [expr {$grid_error ? $message : "every pin on the grid"}]
  }
}

# WIRING
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set connections [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$connections >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict unrouted [expr {[llength $unrouted] == 0}] "[llength $unrouted] unrouted nets [lrange $unrouted 0 4]"

set marker_report [file join $folder reports 5_route_markers.txt]
if {[file exists $marker_report] && [regexp {^router_markers (\d+)} [string trim [exec cat $marker_report]] -> markers]} {
  verdict markers [expr {$markers == 0}] "$markers router markers"
} else {
  verdict markers 0 "no router marker count in $marker_report"
}

# CONSTRAINTS
# The timer's own warnings on unconstrained endpoints and on constraints that
# match nothing go to the log, which the make rule reads.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# SLACK
# Setup at the slow corner and hold at the fast one, on the extraction that the
# final stage wrote.
# A layout that could not be extracted is not timed, and both slack items
# fail with the extraction.
set spef [file join $folder 6_final.spef]
if {[file exists $spef]} {
  read_spef $spef
  set setup [sta::worst_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  verdict extraction 1 "parasitics from $spef"
  verdict setup [expr {$setup >= 0}] [format "worst setup slack %.1f ps at the slow corner" $setup]
  verdict hold [expr {$hold >= 0}] [format "worst hold slack %.1f ps at the fast corner" $hold]
} else {
  verdict extraction 0 "no parasitics: the final stage could not extract the layout"
  verdict setup 0 "not timed without parasitics"
  verdict hold 0 "not timed without parasitics"
}

if {$failures} {
  puts "routed layout check: $failures failed"
  exit 1
}
puts "routed layout check: passed"
