{
  "top": "fpa_top",
  "files": [
    "build/fpa_top_eco/source/rtl/fpa_pkg.sv",
    "build/fpa_top_eco/source/rtl/fpa_clock_gate.sv",
    "build/fpa_top_eco/source/rtl/fpa_sync.sv",
    "build/fpa_top_eco/source/rtl/fpa_sram.sv",
    "build/fpa_top_eco/source/rtl/tile_*.sv",
    "build/fpa_top_eco/source/rtl/fpa_tile.sv",
    "build/fpa_top_eco/source/rtl/top_*.sv",
    "build/fpa_top_eco/source/rtl/fpa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fpa_top_tb",
    "files": [
      "build/fpa_top_eco/source/tb/fakeram_256x128.v",
      "build/fpa_top_eco/source/tb/fpa_top_tb.sv"
    ],
    "inc": [
      "build/fpa_top_eco/source/tb"
    ],
    "data": [
      "build/fpa_top_eco/source/tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=full_group +seed=2",
      "+test=bank_boundary +seed=3",
      "+test=malformed +seed=4",
      "+test=credits +seed=5",
      "+test=config +seed=6",
      "+test=compute_reset +seed=7",
      "+test=reg_reset +seed=8",
      "+test=workload +seed=9",
      "+test=mass_flag +seed=10 +cases=build/fpa_top_eco/source/tests/cases",
      "+test=mass_flag_compute +seed=11 +cases=build/fpa_top_eco/source/tests/cases",
      "+test=mass_flag_register +seed=12 +cases=build/fpa_top_eco/source/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fpa_top_eco/source/model/fpa_model.py",
  "macros": [
    "fakeram_256x128",
    "fpa_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/fpa_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_interactions_per_cycle",
    "claimed": 12.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
