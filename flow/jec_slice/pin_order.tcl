# SLICE PIN ORDER
# Data bits are interleaved by byte, as on the die's edge: for byte b of the
# row, the eight response bits of sector 0 (rsp_data[256 * s + 8 * b + k]),
# then those of sectors 1, 2 and 3, then the fill bits in the same order.
# Bytes 0 to 15 lie west of the control pins and 16 to 31 east of them, and
# clk and clk_en sit together in the middle of the edge.
proc data_group {first last} {
  set rsp [port_bits rsp_data]
  set fill [port_bits fill_data]
  set order {}
  for {set byte $first} {$byte <= $last} {incr byte} {
    foreach bus [list $rsp $fill] {
      for {set sector 0} {$sector < 4} {incr sector} {
        for {set bit 0} {$bit < 8} {incr bit} {
          lappend order [lindex $bus [expr {256 * $sector + 8 * $byte + $bit}]]
        }
      }
    }
  }
  return $order
}

proc slice_pin_order {} {
  set west_control {
    rst_n scan_en test_mode scan_in sweep_start bist_start
    lkp_go lkp_set lkp_tag lkp_mask lkp_id lkp_slot
    trk_go trk_op trk_set trk_tag trk_way trk_mask trk_valids trk_id trk_slot
    clk_en
  }
  set east_control {
    clk
    rsp_valid rsp_id rsp_mask rsp_err rsp_slot rsp_cor_words rsp_unc_words
    rpt_valid rpt_kind rpt_id rpt_slot rpt_mask rpt_set rpt_tag rpt_way rpt_valids rpt_all_pinned
    busy bist_done bist_fail scan_out
  }
  set order [data_group 0 15]
  foreach name $west_control {
    lappend order {*}[port_bits $name]
  }
  foreach name $east_control {
    lappend order {*}[port_bits $name]
  }
  lappend order {*}[data_group 16 31]
  return $order
}
