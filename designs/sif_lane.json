{
  "top": "sif_lane",
  "files": [
    "rtl/sif_pkg.sv",
    "rtl/sif_clock_gate.sv",
    "rtl/sif_reset_sync.sv",
    "rtl/sif_sram_2p.sv",
    "rtl/sif_lane_phase_table.sv",
    "rtl/sif_lane_bist.sv",
    "rtl/sif_lane_ingress.sv",
    "rtl/sif_lane_setup.sv",
    "rtl/sif_lane_sequencer.sv",
    "rtl/sif_lane_range.sv",
    "rtl/sif_lane_index.sv",
    "rtl/sif_lane_fetch.sv",
    "rtl/sif_lane_interpolate.sv",
    "rtl/sif_lane_rotate.sv",
    "rtl/sif_lane_accumulate.sv",
    "rtl/sif_lane_drain.sv",
    "rtl/sif_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sif_tb",
    "files": [
      "rtl/sif_sync.sv",
      "rtl/sif_sram_1p.sv",
      "rtl/sif_ring.sv",
      "rtl/sif_config.sv",
      "rtl/sif_bist.sv",
      "rtl/sif_distributor.sv",
      "rtl/sif_combiner.sv",
      "rtl/sif_image_out.sv",
      "rtl/sif.sv",
      "tb/sif_tb_faults.sv",
      "tb/sif_tb_echo_source.sv",
      "tb/sif_tb_image_sink.sv",
      "tb/sif_tb_ring_host.sv",
      "tb/sif_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=footprint",
      "+test=saturate",
      "+test=framing",
      "+test=backpressure",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=bist_fault",
      "+test=hazards",
      "+test=reset_busy"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sif_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sif_lane/settings.tcl",
    "sdc": [
      "constraints/sif_lane/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
