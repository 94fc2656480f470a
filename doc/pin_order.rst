=========
Pin order
=========

Die
===

The block's signal pins lie on two edges of the die. The pooling unit and the
NoC port abut the south edge, so the lookup, response and both fill links sit
there, within the middle 300 um. The pooling unit's pins lie west of the die's
middle and end 3 um short of it, and the NoC port's pins start 3 um east of it.
Both groups stand on every second M7 track (0.128 um apart), as 0.032 x 0.5 um
shapes at the die edge, and reach the spine on M7 over the two middle slices
of the south row. The lookup pins end the pooling unit's group at the die's
middle, because the slices' enable registers sit behind them and must reach
the western and the eastern slices alike.

The core reset ``rst_n`` stands alone on the M7 track nearest the die's middle,
in the gap between the two groups. It is neither an AXI4-Lite pin nor a clock,
and the pooling unit and the NoC port share it with the block. Its budget of
357 ps must reach the port registers of both groups (``lkp_ready``,
``rsp_valid``, ``frq_valid`` and ``frt_credit``) in the cycle in which it falls,
because no port may take a transfer while the logic behind it is in reset.
From the west edge that wire was about 600 um long. From the middle of the
south edge it crosses the south row beside the port pins.

AXI4-Lite, the clocks, ``aresetn`` and the test pins lie on the west edge at
the spine's end, on M6, 0.384 um apart, with ``clk`` at the middle of the
spine. The script ``flow/jesolo_ec/pins.tcl`` places every pin in the order
below.

Each 1,024-bit bus is interleaved by sector. For byte ``b`` of the row, the
eight bits of sector 0 come first, then those of sectors 1, 2 and 3, so bit
``k`` of byte ``b`` of sector ``s`` is bus bit ``256*s + 8*b + k``. Byte groups
follow each other with ``b`` rising eastwards. Narrow buses run from bit 0
upwards, and a four-bit sector mask from sector 0 to sector 3.

.. list-table:: Byte group ``b`` of a data bus (32 adjacent pins, west to east)
   :header-rows: 1

   * - Offset
     - Bits
   * - 0 to 7
     - ``8*b`` to ``8*b + 7`` (sector 0)
   * - 8 to 15
     - ``256 + 8*b`` to ``256 + 8*b + 7`` (sector 1)
   * - 16 to 23
     - ``512 + 8*b`` to ``512 + 8*b + 7`` (sector 2)
   * - 24 to 31
     - ``768 + 8*b`` to ``768 + 8*b + 7`` (sector 3)

.. list-table:: South edge, pooling unit group, west to east
   :header-rows: 1

   * - Positions
     - Pins
   * - 0 to 1023
     - ``rsp_data`` byte groups ``b`` = 0 to 31
   * - 1024 to 1038
     - ``rsp_valid``, ``rsp_ready``, ``rsp_err``, ``rsp_mask[0:3]``, ``rsp_id[0:7]``
   * - 1039 to 1084
     - ``lkp_valid``, ``lkp_ready``, ``lkp_key[0:31]``, ``lkp_mask[0:3]``, ``lkp_id[0:7]``

.. list-table:: South edge, NoC port group, west to east
   :header-rows: 1

   * - Positions
     - Pins
   * - 0 to 1023
     - ``frt_data`` byte groups ``b`` = 0 to 31
   * - 1024 to 1034
     - ``frt_valid``, ``frt_credit``, ``frt_tag[0:4]``, ``frt_mask[0:3]``
   * - 1035 to 1077
     - ``frq_valid``, ``frq_credit``, ``frq_key[0:31]``, ``frq_mask[0:3]``, ``frq_tag[0:4]``

.. list-table:: West edge, south to north
   :header-rows: 1

   * - Positions
     - Pins
   * - 0 to 33
     - ``scan_in[0:16]``, ``scan_out[0:16]``
   * - 34 to 38
     - ``scan_en``, ``test_mode``, ``clk``, ``aclk``, ``aresetn``
   * - 39 to 144
     - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[0:11]``, ``axi_wvalid``, ``axi_wready``,
       ``axi_wdata[0:31]``, ``axi_wstrb[0:3]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[0:1]``,
       ``axi_arvalid``, ``axi_arready``, ``axi_araddr[0:11]``, ``axi_rvalid``, ``axi_rready``,
       ``axi_rdata[0:31]``, ``axi_rresp[0:1]``

Slice
=====

Every pin of ``jec_slice`` lies on the south edge of the slice as it is
hardened (orientation R0). The top places the north row of slices R0 and the
south row MX, so the port edge of every slice faces the spine and the bits run
west to east in the same order in both rows.

The 2,284 pins are spread evenly over the edge, 2 um from each corner, about
0.086 um apart. Pins alternate between M3 (even positions, counted from the
west) and M5 (odd positions), each on its layer's track, 0.3 um deep. The
scripts ``flow/common/pins.tcl`` and ``flow/jec_slice/pin_order.tcl`` place
them in this order.

The data pins are interleaved by byte, as on the die's south edge. For byte
``b`` of the row, the eight response bits of sector 0 come first, then those
of sectors 1, 2 and 3, and then the fill bits in the same order, so bit ``k``
of byte ``b`` of sector ``s`` is ``rsp_data[256*s + 8*b + k]`` or
``fill_data[256*s + 8*b + k]``. Bytes 0 to 15 lie west of the control pins and
bytes 16 to 31 east of them.

.. list-table:: Data group of byte ``b`` (64 adjacent pins, west to east)
   :header-rows: 1

   * - Offset
     - Pins
   * - 0 to 7
     - ``rsp_data[8*b]`` to ``rsp_data[8*b + 7]`` (sector 0)
   * - 8 to 15
     - ``rsp_data[256 + 8*b]`` to ``rsp_data[256 + 8*b + 7]`` (sector 1)
   * - 16 to 23
     - ``rsp_data[512 + 8*b]`` to ``rsp_data[512 + 8*b + 7]`` (sector 2)
   * - 24 to 31
     - ``rsp_data[768 + 8*b]`` to ``rsp_data[768 + 8*b + 7]`` (sector 3)
   * - 32 to 63
     - ``fill_data``, the same bits in the same order

.. list-table:: Order along the edge, west to east
   :header-rows: 1

   * - Positions
     - Pins
   * - 0 to 1023
     - data groups of bytes ``b`` = 0 to 15, each as in the table above, ``b`` rising eastwards
   * - 1024 to 1150
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0:15]``, ``sweep_start``, ``bist_start``,
       ``lkp_go``, ``lkp_set``, ``lkp_tag``, ``lkp_mask``, ``lkp_id``, ``lkp_slot``,
       ``trk_go``, ``trk_op``, ``trk_set``, ``trk_tag``, ``trk_way``, ``trk_mask``,
       ``trk_valids``, ``trk_id``, ``trk_slot`` (buses from bit 0 upwards)
   * - 1151
     - ``clk_en``
   * - 1152
     - ``clk``
   * - 1153 to 1259
     - ``rsp_valid``, ``rsp_id``, ``rsp_mask``, ``rsp_err``, ``rsp_slot``, ``rsp_cor_words``,
       ``rsp_unc_words``, ``rpt_valid``, ``rpt_kind``, ``rpt_id``, ``rpt_slot``, ``rpt_mask``,
       ``rpt_set``, ``rpt_tag``, ``rpt_way``, ``rpt_valids``, ``rpt_all_pinned``, ``busy``,
       ``bist_done``, ``bist_fail``, ``scan_out[0:15]`` (buses from bit 0 upwards)
   * - 1260 to 2283
     - data groups of bytes ``b`` = 16 to 31

``clk`` and ``clk_en`` sit together at the middle of the edge, beside the
slice's clock gate, so that the enable path from the top is short at both
ends.
