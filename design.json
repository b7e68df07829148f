{
  "top": "scilly_icic",
  "files": [
    "rtl/icic_pkg.sv",
    "rtl/icic_ahb_regs.sv",
    "rtl/icic_band_builder.sv",
    "rtl/icic_clock_gate.sv",
    "rtl/icic_config_crossing.sv",
    "rtl/icic_demapper.sv",
    "rtl/icic_demapper_table.sv",
    "rtl/icic_factor.sv",
    "rtl/icic_gram.sv",
    "rtl/icic_gram_prior.sv",
    "rtl/icic_gram_unit.sv",
    "rtl/icic_lane.sv",
    "rtl/icic_lane_control.sv",
    "rtl/icic_llr_egress.sv",
    "rtl/icic_reciprocal.sv",
    "rtl/icic_reset_sync.sv",
    "rtl/icic_soft_symbol.sv",
    "rtl/icic_soft_symbol_tanh.sv",
    "rtl/icic_sram_256x128.sv",
    "rtl/icic_sram_256x32.sv",
    "rtl/icic_sram_256x64.sv",
    "rtl/icic_substitution.sv",
    "rtl/icic_substitution_divider.sv",
    "rtl/icic_sync.sv",
    "rtl/icic_tone_ingress.sv",
    "rtl/scilly_icic.sv"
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
      "tb/scilly_icic_tb.sv"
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
      "+test=lane_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/icic_model/block.py",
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
