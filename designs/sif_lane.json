{
  "top": "sif_lane",
  "files": [
    "rtl/sif_pkg.sv",
    "rtl/sif_sync.sv",
    "rtl/sif_reset_sync.sv",
    "rtl/sif_clock_gate.sv",
    "rtl/sif_sram_2p.sv",
    "rtl/sif_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.695, "target_ns": 8.695}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "sif_tb",
    "files": ["rtl/sif_sram_1p.sv", "rtl/sif.sv", "tb/sif_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/sif_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/sif_lane/settings.tcl", "sdc": ["constraints/sif_lane/flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
