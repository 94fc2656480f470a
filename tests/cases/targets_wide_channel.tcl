foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(TARGET_DEF)

# Slice 3 moves 10 um east, which widens its channel to slice 0 to about 22 um.
set block [ord::get_db_block]
set slice [$block findInst {g_slice[3].u_slice}]
if {$slice eq "NULL"} {
  error "no slice 3"
}
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
$slice setPlacementStatus FIRM
write_def $::env(FAULT_DEF)
