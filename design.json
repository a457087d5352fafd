{
  "top": "kahala_demap",
  "files": [
    "rtl/kd_sync.v",
    "rtl/kd_apb_regs.v",
    "rtl/kd_page_decode.v",
    "rtl/kd_bank_carrier.v",
    "rtl/kd_page_search.v",
    "rtl/kd_clock_gate.v",
    "rtl/kd_sram_256x128.v",
    "rtl/kd_bank_ctrl.v",
    "rtl/kd_cb_arbiter.v",
    "rtl/kd_clock_reset.v",
    "rtl/kd_demapper.v",
    "rtl/kd_descrambler.v",
    "rtl/kd_drain.v",
    "rtl/kd_complex_mult.v",
    "rtl/kd_equalizer.v",
    "rtl/kd_re_fifo.v",
    "rtl/kd_staging_pick.v",
    "rtl/kd_staging_read.v",
    "rtl/kd_staging_row.v",
    "rtl/kd_staging_symbols.v",
    "rtl/kd_staging.v",
    "rtl/kd_weight_rows.v",
    "rtl/kd_weight_ctrl.v",
    "rtl/kahala_demap.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kahala_demap_tb",
    "files": [
      "tb/kahala_demap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset_core",
      "+test=reset_soft",
      "+test=deinterleave",
      "+test=weights",
      "+test=config",
      "+test=slot_edges",
      "+test=saturation",
      "+test=pages",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
