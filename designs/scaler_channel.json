{
  "top": "scaler_channel",
  "files": [
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/chan_config.sv",
    "rtl/chan_input.sv",
    "rtl/line_store.sv",
    "rtl/vert_filter.sv",
    "rtl/coef_store.sv",
    "rtl/horiz_filter.sv",
    "rtl/peaking.sv",
    "rtl/chan_output.sv",
    "rtl/scaler_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "scaler_engine_tb",
    "files": [
      "rtl/reg_port.sv",
      "rtl/reg_crossing.sv",
      "rtl/reg_file.sv",
      "rtl/stream_router.sv",
      "rtl/scaler_engine.sv",
      "model/scaler_model.sv",
      "tests/cases/scaler_coefficients.sv",
      "tb/scaler_tb_pkg.sv",
      "tb/scaler_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=unity_rate,direct_line_gap +seed=1",
      "+test=latency,border_sum_rate +seed=1",
      "+test=geometry +seed=1",
      "+test=stalls,border_sum_hostile,border_sum_commit +seed=1",
      "+test=coef,limits_recovery,width_zero_recovery +seed=1",
      "+test=commit,chroma_reciprocal,chroma_inconsistent,chroma_sweep_reciprocal,chroma_drift_edge +seed=1",
      "+test=switch,chroma_sweep_arbitrary,chroma_drift_beyond,chroma_drift_far +seed=1",
      "+test=resets,vertical_word_stall,chroma_step_change +seed=1",
      "+test=errors,sof_short_frame,sof_mid_line,sof_short_stream,sof_stream_start,sof_stream_flag,sof_abort,border_limit,line_end,drain_pause +seed=1",
      "+test=random +seed=1",
      "+test=geometry,switch,random +seed=2"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_channel0"
  },
  "spec": "doc/specification.rst",
  "model": "model/scaler_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/scaler_channel/settings.tcl",
    "sdc": [
      "constraints/scaler_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The VHDL standard's float package gets sqrt(2) wrong"
    ]
  }
}