{
  "top": "sif_lane_accumulate",
  "files": [
    "rtl/sif_clock_gate.sv",
    "rtl/sif_sram_2p.sv",
    "rtl/sif_lane_accumulate.sv"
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
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sif_lane_accumulate/settings.tcl",
    "sdc": [
      "constraints/sif_lane_accumulate/flow.sdc"
    ]
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
