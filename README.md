# Agnomen-FPA force pipeline array

Agnomen-FPA is the group-interaction force pipeline array of a tree-code
accelerator, built in ASAP7 for 850 MHz. A tree walker to the west sends a
group of up to 72 targets and the interaction list that the group shares, and
the array returns one FP32 result per target (three acceleration components
and the potential) to the east. Twelve copies of one hardened tile (`fpa_tile`,
six targets and one BF16 interaction pipeline each) sit in a snake of three
rows under a top (`fpa_top`) that holds the west link, a list buffer of four
`fakeram_256x128` SRAMs, the group controller, the credit-based east link and
a register block on its own 200 MHz clock. While a list streams, the array
performs 12 interactions per cycle, bit for bit as the reference model in
`model/` computes them.

<img src="runs/images/tile_t6_first_route.png" width="150" alt="Routed fpa_tile">

The specification is `doc/specification.rst`, with the ports and registers in
`doc/interface.rst`, the rounding of every step in `doc/arithmetic.rst`, the
design review in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`. Runs and their records are in `runs/`.

## Status

The design is **not signed off**. The figures below come from commit
eb7bac7 and the runs named in the table (records in `runs/`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Bit-exact results against the model | every result | 16 bench runs pass (7 tile, 9 top) | `signoff --only bench`, e44f81f |
| Throughput while a list streams | 12 interactions per cycle | 12.0000 | top bench run `workload` |
| Mutants caught, all and control logic | 85% and 70% | tile 90% and 90%, top 93% and 90% | `signoff --only mutants` (t6-route run; CI) |
| Line and branch coverage | 90% | tile 100% and 100%, top 98.8% and 98.3% | `signoff --only coverage` |
| Compute clock 850 MHz, setup at SS | slack >= 0 | tile -59.9 ps at sign-off (t6-route, depth 13); +14.0 ps at global route (t6-sel, depth 16) | t6-route, t6-sel |
| Hold at SS and FF | slack >= 0 | tile -2.0 ps at FF (t6-route); +25.2 and +14.3 ps at global route (t6-sel) | t6-route, t6-sel |
| Top's own paths (clk and reg_clk) | slack >= 0 | +26.6 ps setup at SS; hold -14.1 ps at FF on the `east_data` registers (extracted, on the depth-13 tile) | top-route |
| Skew in the compute domain, across the hierarchy | 100 ps | 136.2 ps at SS | `scripts/check_flat_timing.py` |
| Tile clock insertion / top insertion at the tile pins | 250 ps each | 194 ps mean (t6-route); 196 to 216 ps (top-route) | t6-route, top-route |
| SLVT share of cells | 25% per level | tile 6.5% (t6-route), 1.0% (t6-sel); top 5.4% | `scripts/check_metrics.py` |
| Tile outline | 58% utilization, height = 2 x width | 58.2%, 69.93 x 139.86 um (t6-route); 58.4% at global route, 66.96 x 133.92 um (t6-sel) | sign-off figures `utilisation_pct`, `tile_aspect` |
| Top channels | at most 10 um | 9.558 um in a row, 9.180 um between rows | `scripts/check_metrics.py` |
| Register-file peak placement density | 80% | 91.7% after tree and repair | `scripts/check_metrics.py` on t6-route |
| Register-file ports | single cycle, no exception | no timing exception in either SDC (sign-off `exceptions`: 2, both case analysis of `scan_en`) | t6-route |
| Static IR drop | 2% per rail (tile 0.5%, top 1.5%) | top 5.04% VDD, 5.60% VSS with the tiles at an estimated 69.4 mW each, fed at the bump points; tile not yet measured | top-signoff-1 |
| DRC and LVS | clean | tile: 0 router violations, drc and lvs pass (t6-route); top: 0 router violations, drc and lvs pass (top-signoff-1) | t6-route, top-signoff-1 |
| Scan | every chain shifts, at most 2,500 flip-flops | tile 4 x 1,053; top 26 chains, longest 2,106 | `scripts/check_scan.py` |
| No control output unknown after reset | none | none, RTL and synthesized tile | `scripts/check_reset_x.py` |

What is closed: the RTL of both levels against the model and its benches,
mutants and coverage, the tile's floorplan, scan, clock tree and routing flow
with a clean route, and the top's floorplan (a snake of three rows with 10 um
channels and a west SRAM column) through routing to GDS with 0 router
violations.

What is open, each with its figure in `signoff/pending`: the tile's sign-off
on the current RTL (run t6-sel: detailed routing was stopped at 1,165 violations because the
crowded register-file region did not let it converge), the top's clock-tree items and east-link hold from
run top-signoff-1, the top's routing on the current tile's views, skew across the hierarchy, the register file's
peak density, hold at the east link's output registers, and power and
IR drop at both levels (the top's grid misses its share with the tiles'
estimated power).

## Tools

The project needs the machine's `signoff` command (the sign-off of every
level), OpenROAD-flow-scripts at `$FLOW_HOME` with the asap7 platform (synthesis
only), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog
13, KLayout, GNU make and Python 3 with pytest and numpy.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: model tests, `signoff run --only lock,design,bench,mutants` at both levels, the tile's flow through placement with its floorplan check, and `signoff run --early` on the placed tile and the synthesized top (about 25 minutes on 15 cores) |
| `make cases` | Regenerates the bench vectors in `tests/cases/` from the model |
| `make tile-place`, `tile-final`, `tile-views` | Tile flow to placement, to GDS, and its hand-off views |
| `make top-place`, `top-final`, `top-views` | Top flow on the tile's views |
| `make views` | Both levels' GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC in `build/views/` |
| `make signoff` | Rebuilds every level from a clean checkout, runs `signoff run` on the tile and then the top, and the own checks (`make own-checks`) |

Every stage of the flow saves a database under `build/` and is rebuilt only
when the content of its inputs changes. The thread count (`FLOW_THREADS`, 6 by
default) counts as an input, because results differ with it.
