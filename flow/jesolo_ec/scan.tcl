source flow/common/scan.tcl

# TOP SCAN CHAINS
# Core chain i runs from scan_in[i] through the slices in order, as the source
# wires it, and then through a share of the top's clk flops to scan_out[i]. Each
# share is one band of the spine by height, walked from the east end, beside the
# last slice, to the west end, beside the test pins. The aclk flops form chain 16
# from scan_in[16] to scan_out[16], walked east along the lower half of their
# area and back west along the upper half, so that both ends lie at the pins.
proc stitch_top_chains {core_chains last_slice} {
  set block [ord::get_db_block]
  set core_flops [lsort -integer -index 2 [scan_flops_of_clock clk]]
  set total [llength $core_flops]

  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    set band [lsort -integer -decreasing -index 1 [lrange $core_flops $first $last]]
    set slice_output [[$block findInst $last_slice] findITerm "scan_out\[$chain\]"]
    insert_before_port "scan_out\[$chain\]" [$slice_output getNet] [lmap flop $band { lindex $flop 0 }]
  }

  set register_flops [folded_order [scan_flops_of_clock aclk]]
  insert_before_port "scan_out\[$core_chains\]" [scan_port_net "scan_in\[$core_chains\]"] $register_flops
  puts "scan: $total clk flops in $core_chains chains, [llength $register_flops] aclk flops in one"
}

# Threads the flops from the start net to a scan output port. Where the source
# drives the port's own net from a cell, that cell gets a net of its own for the
# chain's start, and the port moves to the end of the chain. Where one buffer
# joins the port to the start net, its input moves to the end of the chain.
proc insert_before_port {port_name start flops} {
  set block [ord::get_db_block]
  set out_port [$block findBTerm $port_name]
  set out_net [$out_port getNet]
  if {$out_net eq $start} {
    set driver [net_driver $start]
    $driver disconnect
    set start [odb::dbNet_create $block "[[$driver getInst] getName]_[[$driver getMTerm] getName]_chain"]
    $driver connect $start
    set tail [link_flops $start $flops]
    $out_port disconnect
    odb::dbNet_destroy $out_net
    $out_port connect $tail
    return
  }
  set buffer_input [feedthrough_buffer_input $out_net $start]
  set tail [link_flops $start $flops]
  $buffer_input disconnect
  $buffer_input connect $tail
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driving cell"
}

# Scan flops of one clock as {instance x y}, by the timer's view of the clock.
proc scan_flops_of_clock {clock} {
  set flops {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

proc folded_order {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set outward [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
  lmap flop [concat $outward $back] { lindex $flop 0 }
}

proc feedthrough_buffer_input {out_net start} {
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq $start} {
        return $input
      }
    }
  }
  error "[$out_net getName] is neither the chain's start nor buffered from it"
}

# Threads the flops from a start net and gives back the net of the last output.
proc link_flops {start flops} {
  set previous $start
  foreach inst $flops {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [flop_output_net $inst]
  }
  return $previous
}
