{
  "top": "trk_top",
  "files": [
    "rtl/trk_pkg.sv",
    "rtl/trk_ahb_regs.sv",
    "rtl/trk_aid.sv",
    "rtl/trk_binrot.sv",
    "rtl/trk_cfg_bridge.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_clock_mux.sv",
    "rtl/trk_cohacc.sv",
    "rtl/trk_disc.sv",
    "rtl/trk_dump_dist.sv",
    "rtl/trk_loop.sv",
    "rtl/trk_mbist_ctrl.sv",
    "rtl/trk_mbist_engine.sv",
    "rtl/trk_nco_merge.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_slice.sv",
    "rtl/trk_slice_bist.sv",
    "rtl/trk_slice_cfg.sv",
    "rtl/trk_slice_in.sv",
    "rtl/trk_slice_out.sv",
    "rtl/trk_snapshot.sv",
    "rtl/trk_sram_256x32.sv",
    "rtl/trk_sram_2p_512x32.sv",
    "rtl/trk_sram_512x64.sv",
    "rtl/trk_sync.sv",
    "rtl/trk_tap.sv",
    "rtl/trk_top.sv",
    "rtl/trk_wipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_fab",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "tap_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trk_tb",
    "files": [
      "tb/trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=invariant",
      "+test=backpressure",
      "+test=taps",
      "+test=epochs,presets",
      "+test=ahb",
      "+test=snapshot",
      "+test=resets",
      "+test=mbist",
      "+test=ordering",
      "+test=codeloop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tracker.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "trk_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trk_top/config.mk",
    "sdc": [
      "sdc/trk_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_aid_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
