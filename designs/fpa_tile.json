{
  "top": "fpa_tile",
  "files": ["rtl/fpa_pkg.sv", "rtl/fpa_clock_gate.sv", "rtl/tile_*.sv", "rtl/fpa_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fpa_tile_tb",
    "files": ["tb/fpa_tile_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/tile"],
    "seconds": 40,
    "plusargs": ["+test=basic +seed=1", "+test=one_entry +seed=2", "+test=back_to_back +seed=3",
                 "+test=specials +seed=4", "+test=list_lengths +seed=5", "+test=reset_mid +seed=6",
                 "+test=workload +seed=7"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fpa_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["constraints/fpa_tile.func.sdc"]},
  "goal": {"figure": "bench_interactions_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
