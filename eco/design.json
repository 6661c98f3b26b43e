{
  "top": "spittal_osc",
  "files": [
    "build/spittal_osc_eco/src/rtl/osc_aging.sv",
    "build/spittal_osc_eco/src/rtl/osc_ahb_bridge.sv",
    "build/spittal_osc_eco/src/rtl/osc_apply.sv",
    "build/spittal_osc_eco/src/rtl/osc_clock_gate.sv",
    "build/spittal_osc_eco/src/rtl/osc_dec_core.sv",
    "build/spittal_osc_eco/src/rtl/osc_enc_emitter.sv",
    "build/spittal_osc_eco/src/rtl/osc_enc_length.sv",
    "build/spittal_osc_eco/src/rtl/osc_pix_in.sv",
    "build/spittal_osc_eco/src/rtl/osc_planes.sv",
    "build/spittal_osc_eco/src/rtl/osc_regs.sv",
    "build/spittal_osc_eco/src/rtl/osc_reset_sync.sv",
    "build/spittal_osc_eco/src/rtl/osc_sat_count.sv",
    "build/spittal_osc_eco/src/rtl/osc_sram_128x64.sv",
    "build/spittal_osc_eco/src/rtl/osc_sram_256x128.sv",
    "build/spittal_osc_eco/src/rtl/osc_sram_256x32.sv",
    "build/spittal_osc_eco/src/rtl/osc_stress_dec.sv",
    "build/spittal_osc_eco/src/rtl/osc_stress_enc.sv",
    "build/spittal_osc_eco/src/rtl/osc_stress_upd.sv",
    "build/spittal_osc_eco/src/rtl/osc_sync.sv",
    "build/spittal_osc_eco/src/rtl/osc_zone_stats.sv",
    "build/spittal_osc_eco/src/rtl/spittal_osc.sv"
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
      "build/spittal_osc_eco/src/model/osc_ref_arith_pkg.sv",
      "build/spittal_osc_eco/src/model/osc_ref_codec_pkg.sv",
      "build/spittal_osc_eco/src/model/osc_ref_model_pkg.sv",
      "build/spittal_osc_eco/src/tb/osc_tb_patterns_pkg.sv",
      "build/spittal_osc_eco/src/tb/spittal_osc_tb.sv"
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
    "build/spittal_osc_eco/src/model/osc_ref_arith_pkg.sv",
    "build/spittal_osc_eco/src/model/osc_ref_codec_pkg.sv",
    "build/spittal_osc_eco/src/model/osc_ref_model_pkg.sv"
  ],
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "build/spittal_osc_eco/src/tb/macros/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "build/spittal_osc_eco/src/tb/macros/fakeram7_256x32.sv"
      ]
    },
    {
      "name": "fakeram7_128x64",
      "model": [
        "build/spittal_osc_eco/src/tb/macros/fakeram7_128x64.sv"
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
