foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(TARGET_DEF)

set block [ord::get_db_block]
set clock [[$block findBTerm clk] getNet]

# One flop in eight takes its clock straight from the port.
set index 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [incr index] % 8 == 0} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $clock
  }
}

# So does one unit gate, which then no longer follows the slice gate.
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne $clock} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $clock
    puts "unit gate [$inst getName] moved to the port clock"
    break
  }
}

puts "[expr {$index / 8}] of $index flops moved to the port clock"
write_def $::env(FAULT_DEF)
