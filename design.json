{
  "top": "ibague_corr",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "fe_clk",
      "period_ns": 24.414,
      "target_ns": 24.414
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "spi_cs_n",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibague_corr_tb",
    "files": [
      "tb/ibague_corr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=tracking",
      "+test=virus",
      "+test=spi",
      "+test=host",
      "+test=l5code",
      "+test=resets",
      "+test=crossings",
      "+test=overrun",
      "+test=bist",
      "+test=agc"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/*.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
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
