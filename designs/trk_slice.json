{
  "top": "trk_slice",
  "files": [
    "rtl/trk_pkg.sv",
    "rtl/trk_aid.sv",
    "rtl/trk_binrot.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_cohacc.sv",
    "rtl/trk_disc.sv",
    "rtl/trk_loop.sv",
    "rtl/trk_mbist_engine.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_slice.sv",
    "rtl/trk_slice_bist.sv",
    "rtl/trk_slice_cfg.sv",
    "rtl/trk_slice_in.sv",
    "rtl/trk_slice_out.sv",
    "rtl/trk_sram_256x32.sv",
    "rtl/trk_sram_512x64.sv",
    "rtl/trk_sync.sv",
    "rtl/trk_wipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trk_tb",
    "files": [
      "rtl/trk_ahb_regs.sv",
      "rtl/trk_cfg_bridge.sv",
      "rtl/trk_clock_mux.sv",
      "rtl/trk_dump_dist.sv",
      "rtl/trk_mbist_ctrl.sv",
      "rtl/trk_nco_merge.sv",
      "rtl/trk_snapshot.sv",
      "rtl/trk_sram_2p_512x32.sv",
      "rtl/trk_tap.sv",
      "rtl/trk_top.sv",
      "tb/trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "instance": "dut.u_slice_0",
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
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trk_slice/config.mk",
    "sdc": [
      "sdc/trk_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pilot_dump_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
