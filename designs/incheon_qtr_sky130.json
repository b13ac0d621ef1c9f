{
  "top": "incheon_qtr",
  "files": [
    "rtl/sky130/qtr_sync.sv",
    "rtl/sky130/qtr_reset_sync.sv",
    "rtl/sky130/qtr_clock_gate.sv",
    "rtl/sky130/qtr_code_ram.sv",
    "rtl/sky130/qtr_history_ram.sv",
    "rtl/qtr_frontend.sv",
    "rtl/qtr_carrier_nco.sv",
    "rtl/qtr_code_nco.sv",
    "rtl/qtr_lane.sv",
    "rtl/qtr_envelope.sv",
    "rtl/qtr_divider.sv",
    "rtl/qtr_loop.sv",
    "rtl/qtr_normalizer.sv",
    "rtl/qtr_apb_bridge.sv",
    "rtl/qtr_regfile.sv",
    "rtl/incheon_qtr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qtr_tb",
    "files": [
      "model/qtr_model.sv",
      "tb/qtr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=apb",
      "+test=backpressure",
      "+test=disable",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=extremes,code_gain_off,code_saturation",
      "+test=long_period,lost_beacon",
      "+test=code_lock,stopping_edge"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/qtr_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/sky130/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
