{
  "top": "sonar_rx",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/slice_input.sv",
    "rtl/slice_nco.sv",
    "rtl/slice_mixer.sv",
    "rtl/slice_integrator.sv",
    "rtl/storage_latch.sv",
    "rtl/latch_word.sv",
    "rtl/slice_dump_store.sv",
    "rtl/slice_fir_ctrl.sv",
    "rtl/slice_mac_lane.sv",
    "rtl/slice_output.sv",
    "rtl/slice_config.sv",
    "rtl/slice_status.sv",
    "rtl/channel_slice.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/ahb_slave.sv",
    "rtl/cdc_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/slice_cfg_bus.sv",
    "rtl/slice_link.sv",
    "rtl/gain_ctrl.sv",
    "rtl/gain_mult.sv",
    "rtl/tile_xbar.sv",
    "rtl/tile_store_ctrl.sv",
    "rtl/tile_bank.sv",
    "rtl/corner_turn.sv",
    "rtl/video_out.sv",
    "rtl/pass_through_stage.sv",
    "rtl/sonar_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sonar_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "sonar_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sonar_rx_tb",
    "files": [
      "model/sonar_model.sv",
      "tb/sonar_rx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=commit",
      "+test=sonar_reset",
      "+test=fabric_reset",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=backpressure",
      "+test=ping",
      "+test=limits",
      "+test=frame_error",
      "+test=registers",
      "+test=applied"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sonar_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "channel_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sonar_rx/settings.tcl",
    "sdc": [
      "constraints/sonar_rx_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
