{
  "top": "htf_tile",
  "files": [
    "rtl/htf_pkg.sv",
    "rtl/htf_clock_gate.sv",
    "rtl/htf_tile_vote.sv",
    "rtl/htf_tile_histogram.sv",
    "rtl/htf_tile_row_max.sv",
    "rtl/htf_tile_peaks.sv",
    "rtl/htf_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 7.5, "target_ns": 7.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/htf_model_pkg.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/htf_tile/setup.tcl", "sdc": ["constraints/htf_tile_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
