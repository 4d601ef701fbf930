{
  "top": "bhs_top",
  "files": [
    "rtl/bhs_sync.v",
    "rtl/bhs_clock_gate.v",
    "rtl/bhs_msg_send.v",
    "rtl/bhs_msg_recv.v",
    "rtl/bhs_accumulator.v",
    "rtl/bhs_ahb_slave.v",
    "rtl/bhs_channel_commands.v",
    "rtl/bhs_command_sender.v",
    "rtl/bhs_derotator.v",
    "rtl/bhs_detector.v",
    "rtl/bhs_dwell_control.v",
    "rtl/bhs_lag_correlators.v",
    "rtl/bhs_merge.v",
    "rtl/bhs_prefix_adder.v",
    "rtl/bhs_nco.v",
    "rtl/bhs_prediction.v",
    "rtl/bhs_register_file.v",
    "rtl/bhs_report_receiver.v",
    "rtl/bhs_sequencer.v",
    "rtl/bhs_sine_table.v",
    "rtl/bhs_sram_1p_256x32.v",
    "rtl/bhs_sram_1p_256x64.v",
    "rtl/bhs_sram_1p_64x64.v",
    "rtl/bhs_sram_2p_256x32.v",
    "rtl/bhs_stop_control.v",
    "rtl/bhs_superframe.v",
    "rtl/bhs_channel.v",
    "rtl/bhs_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ch_clk0",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "ch_clk1",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "ch_clk2",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "ch_clk3",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ch0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ch3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bhs_tb",
    "files": [
      "model/bhs_model.v",
      "tb/bhs_tb.v"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stop_restart",
      "+test=reset_each,reset_stopped",
      "+test=reset_min,sweep_commands +seed=1",
      "+test=reset_min,sweep_reports +seed=2",
      "+test=superframe_phase",
      "+test=ahb",
      "+test=state,rules,init_at_rise",
      "+test=cut",
      "+test=guard_tail,short_dwell",
      "+test=drift",
      "+test=plan_change,late_reply"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bhs_model.v",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "bhs_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bhs_top.func.sdc"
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
