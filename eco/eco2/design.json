{
  "top": "scilly_icic",
  "files": [
    "build/scilly_icic_eco2/src/rtl/icic_pkg.sv",
    "build/scilly_icic_eco2/src/rtl/icic_ahb_regs.sv",
    "build/scilly_icic_eco2/src/rtl/icic_band_builder.sv",
    "build/scilly_icic_eco2/src/rtl/icic_clock_gate.sv",
    "build/scilly_icic_eco2/src/rtl/icic_config_crossing.sv",
    "build/scilly_icic_eco2/src/rtl/icic_demapper.sv",
    "build/scilly_icic_eco2/src/rtl/icic_demapper_table.sv",
    "build/scilly_icic_eco2/src/rtl/icic_factor.sv",
    "build/scilly_icic_eco2/src/rtl/icic_gram.sv",
    "build/scilly_icic_eco2/src/rtl/icic_gram_prior.sv",
    "build/scilly_icic_eco2/src/rtl/icic_gram_unit.sv",
    "build/scilly_icic_eco2/src/rtl/icic_lane.sv",
    "build/scilly_icic_eco2/src/rtl/icic_lane_control.sv",
    "build/scilly_icic_eco2/src/rtl/icic_llr_egress.sv",
    "build/scilly_icic_eco2/src/rtl/icic_reciprocal.sv",
    "build/scilly_icic_eco2/src/rtl/icic_reset_sync.sv",
    "build/scilly_icic_eco2/src/rtl/icic_soft_symbol.sv",
    "build/scilly_icic_eco2/src/rtl/icic_soft_symbol_tanh.sv",
    "build/scilly_icic_eco2/src/rtl/icic_sram_256x128.sv",
    "build/scilly_icic_eco2/src/rtl/icic_sram_256x32.sv",
    "build/scilly_icic_eco2/src/rtl/icic_sram_256x64.sv",
    "build/scilly_icic_eco2/src/rtl/icic_substitution.sv",
    "build/scilly_icic_eco2/src/rtl/icic_substitution_divider.sv",
    "build/scilly_icic_eco2/src/rtl/icic_sync.sv",
    "build/scilly_icic_eco2/src/rtl/icic_tone_ingress.sv",
    "build/scilly_icic_eco2/src/rtl/scilly_icic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "scilly_icic_tb",
    "files": [
      "build/scilly_icic_eco2/src/tb/scilly_icic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=isolated",
      "+test=core_reset",
      "+test=framing",
      "+test=hclk_reset",
      "+test=config_change",
      "+test=backpressure",
      "+test=stalls",
      "+test=carrier_widths",
      "+test=lane_start",
      "+test=strong",
      "+test=fullscale"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/scilly_icic_eco2/src/model/icic_model/block.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
