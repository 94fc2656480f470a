{
  "inc": [],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/specification.rst",
  "model": "tb/jec_ref_model.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_lookup_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High Bandwidth, Variable Line-Size Cache Architecture for Merged DRAM/Logic LSIs"
    ]
  },
  "top": "jec_slice",
  "files": [
    "rtl/jec_pkg.sv",
    "rtl/jec_clock_gate.sv",
    "rtl/jec_secded_dec.sv",
    "rtl/jec_secded_enc.sv",
    "rtl/jec_slice_compare.sv",
    "rtl/jec_slice_sweep.sv",
    "rtl/jec_slice_bist.sv",
    "rtl/jec_slice_fill.sv",
    "rtl/jec_slice_pipe.sv",
    "rtl/jec_slice_read.sv",
    "rtl/jec_slice_state.sv",
    "rtl/jec_sram_check.sv",
    "rtl/jec_sram_data.sv",
    "rtl/jec_sram_tag.sv",
    "rtl/jec_slice.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "bench": {
    "top": "jesolo_ec_tb",
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hits",
      "+test=sparse",
      "+test=idle",
      "+test=partial",
      "+test=backpressure",
      "+test=tables",
      "+test=axi",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=ecc",
      "+test=bist"
    ],
    "files": [
      "rtl/jec_axi_regs.sv",
      "rtl/jec_first.sv",
      "rtl/jec_maint.sv",
      "rtl/jec_reset.sv",
      "rtl/jec_core_regs.sv",
      "rtl/jec_ingress.sv",
      "rtl/jec_resp_bank.sv",
      "rtl/jec_round_robin.sv",
      "rtl/jec_tracker_age.sv",
      "rtl/jec_tracker_fill.sv",
      "rtl/jec_tracker_reports.sv",
      "rtl/jec_tracker_rows.sv",
      "rtl/jec_tracker_slots.sv",
      "rtl/jec_collector.sv",
      "rtl/jec_tracker_fetch.sv",
      "rtl/jec_tracker_giveup.sv",
      "rtl/jec_tracker_picker.sv",
      "rtl/jec_tracker.sv",
      "rtl/jesolo_ec.sv",
      "tb/models/jec_macro_counts_pkg.sv",
      "tb/models/jec_macro_model.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/jec_ref_model.sv",
      "tb/jec_lookup_driver.sv",
      "tb/jec_response_monitor.sv",
      "tb/jec_noc_model.sv",
      "tb/jec_axi_master.sv",
      "tb/jesolo_ec_tb.sv"
    ],
    "instance": "dut.g_slice[0].u_slice"
  },
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "flow": {
    "config": "flow/jec_slice/setup.tcl",
    "sdc": [
      "constraints/jec_slice_func.sdc"
    ]
  }
}
