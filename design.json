{
  "top": "spittal_osc",
  "files": [
    "rtl/osc_aging.sv",
    "rtl/osc_ahb_bridge.sv",
    "rtl/osc_apply.sv",
    "rtl/osc_clock_gate.sv",
    "rtl/osc_dec_core.sv",
    "rtl/osc_enc_emitter.sv",
    "rtl/osc_enc_length.sv",
    "rtl/osc_pix_in.sv",
    "rtl/osc_planes.sv",
    "rtl/osc_regs.sv",
    "rtl/osc_reset_sync.sv",
    "rtl/osc_sram_128x64.sv",
    "rtl/osc_sram_256x128.sv",
    "rtl/osc_sram_256x32.sv",
    "rtl/osc_stress_dec.sv",
    "rtl/osc_stress_enc.sv",
    "rtl/osc_stress_upd.sv",
    "rtl/osc_sync.sv",
    "rtl/osc_zone_stats.sv",
    "rtl/spittal_osc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spittal_osc_tb",
    "files": [
      "model/osc_ref_arith_pkg.sv",
      "model/osc_ref_codec_pkg.sv",
      "model/osc_ref_model_pkg.sv",
      "tb/osc_tb_patterns_pkg.sv",
      "tb/spittal_osc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate60",
      "+test=idle",
      "+test=escapes",
      "+test=write_stall",
      "+test=firmware",
      "+test=extremes",
      "+test=underflow",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=tall",
      "+test=header_abort"
    ]
  },
  "spec": "doc/spec.rst",
  "model": [
    "model/osc_ref_arith_pkg.sv",
    "model/osc_ref_codec_pkg.sv",
    "model/osc_ref_model_pkg.sv"
  ],
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "tb/macros/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "tb/macros/fakeram7_256x32.sv"
      ]
    },
    {
      "name": "fakeram7_128x64",
      "model": [
        "tb/macros/fakeram7_128x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
