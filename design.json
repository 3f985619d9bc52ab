{
  "top": "isp_top",
  "files": [
    "rtl/isp_pkg.sv",
    "rtl/isp_tables_pkg.sv",
    "rtl/isp_apb_regs.sv",
    "rtl/isp_block_ctrl.sv",
    "rtl/isp_clock_gate.sv",
    "rtl/isp_clock_reset.sv",
    "rtl/isp_config_cdc.sv",
    "rtl/isp_cost.sv",
    "rtl/isp_dequant.sv",
    "rtl/isp_job_queue.sv",
    "rtl/isp_lane.sv",
    "rtl/isp_lane_ctrl.sv",
    "rtl/isp_lane_store.sv",
    "rtl/isp_predict_front.sv",
    "rtl/isp_predictor.sv",
    "rtl/isp_quant.sv",
    "rtl/isp_rate_table.sv",
    "rtl/isp_recon.sv",
    "rtl/isp_ref_buffer.sv",
    "rtl/isp_reset_select.sv",
    "rtl/isp_result_packer.sv",
    "rtl/isp_sample_loader.sv",
    "rtl/isp_sample_store.sv",
    "rtl/isp_selector.sv",
    "rtl/isp_sram_256x128.sv",
    "rtl/isp_sram_64x256.sv",
    "rtl/isp_strip_buffer.sv",
    "rtl/isp_sync.sv",
    "rtl/isp_top.sv",
    "rtl/isp_transpose.sv",
    "rtl/isp_xform_ctrl.sv",
    "rtl/isp_xform_long.sv",
    "rtl/isp_xform_path.sv",
    "rtl/isp_xform_short.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isp_tb",
    "files": [
      "model/isp_model_pkg.sv",
      "tb/isp_tb_pkg.sv",
      "tb/isp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sizes",
      "+test=modes",
      "+test=partial",
      "+test=park",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=cost",
      "+test=malformed",
      "+test=workload",
      "+test=idle",
      "+test=apb",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/isp_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
