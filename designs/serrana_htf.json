{
  "top": "serrana_htf",
  "files": [
    "rtl/htf_pkg.sv",
    "rtl/htf_clock_gate.sv",
    "rtl/htf_sync.sv",
    "rtl/htf_reset_sync.sv",
    "rtl/htf_sram.sv",
    "rtl/htf_tile_vote.sv",
    "rtl/htf_tile_histogram.sv",
    "rtl/htf_tile_row_max.sv",
    "rtl/htf_tile_peaks.sv",
    "rtl/htf_tile.sv",
    "rtl/htf_link_rx.sv",
    "rtl/htf_sequencer.sv",
    "rtl/htf_slice_merger.sv",
    "rtl/htf_hit_router.sv",
    "rtl/htf_peak_merger.sv",
    "rtl/serrana_htf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_link",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "htf_tb",
    "files": [
      "model/htf_model_pkg.sv",
      "tb/htf_bench_pkg.sv",
      "tb/htf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=closing +seed=2",
      "+test=time_load +seed=3",
      "+test=slope +seed=4",
      "+test=configuration +seed=5",
      "+test=link_reset +seed=6",
      "+test=core_reset +seed=7",
      "+test=ties +seed=8",
      "+test=backpressure +seed=9",
      "+test=either_way +seed=10",
      "+test=test_mode +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/htf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "htf_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/serrana_htf/setup.tcl",
    "sdc": [
      "constraints/serrana_htf_func.sdc"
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
