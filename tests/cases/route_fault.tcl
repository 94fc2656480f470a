# Damages a routed slice so that the routed layout check must fail: one signal
# net loses its wires, one cell loses its supply, and one cell is moved onto
# another. Environment: CHECK_DB (the good database), FAULT_DB (the damaged copy).

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 3 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "fault: net [$net getName] unrouted"
    break
  }
}

set cells {}
foreach inst [$block getInsts] {
  if {[string match NAND2x* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
  if {[llength $cells] == 2} {
    break
  }
}
set first [lindex $cells 0]
set second [lindex $cells 1]
[$first findITerm VDD] disconnect
puts "fault: [$first getName] has no VDD"
$second setLocation {*}[$first getLocation]
puts "fault: [$second getName] moved onto [$first getName]"

write_db $::env(FAULT_DB)
