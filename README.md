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

<img src="runs/images/top_release_1_0.png" width="260" alt="Routed fpa_top of release 1.0 with its twelve tiles">

The specification is `doc/specification.rst`, with the ports and registers in
`doc/interface.rst`, the rounding of every step in `doc/arithmetic.rst`, the
design review in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`. Runs and their records are in `runs/`.

## Status

**Release 1.0 is commit `f96f4fd` (tag `1.0`), and both levels are signed
off.** One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout with an
empty `build/` built both levels and their views, and `signoff run --release`
gave `SIGNOFF PASS` for the tile and for the top. Every own check passed. The
record is `runs/release_1_0.rst`, and every figure below comes from that run
(release-1.0) unless the row says otherwise. Nothing is open in
`signoff/pending`.

The RTL is frozen at commit `eb7bac7` (see the RTL freeze section of the
specification). No RTL change has been made since.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Bit-exact results against the model | every result | every bench run passes at both levels, on the RTL and on the synthesized and final netlists | sign-off `bench`, `gatesim` |
| Size | about 340,000 cells | 384,015 cells over both levels (12 tiles of 31,528 logic cells and the top's 5,679) | sign-off `all_levels_cells` |
| Throughput while a list streams | 12 interactions per cycle | 12.0000 | top bench run `workload` |
| Mutants caught, all and control logic | 85% and 70% | tile 93% and 90%, top 93% and 90% | sign-off `mutants` |
| Line and branch coverage | 90% | tile 100% and 100%, top 99.9% and 99.7% | sign-off `coverage`, also in CI |
| Setup at SS, 850 MHz | slack >= 0 | tile +22.6 ps, top +102.2 ps | sign-off |
| Hold at FF | slack >= 0 | tile +5.2 ps, top +11.7 ps | sign-off |
| Flat timing across the hierarchy (both modes, SS and FF) | slack >= 0, skew 100 ps | setup +60.2 ps, hold +4.8 ps (a scan hop inside tile 0), skew 60.5 ps at SS and 48.5 ps at FF, all 33 chain hops and row turns met (hold +40.9 ps, setup +623.2 ps at worst) | `scripts/check_flat_timing.py` |
| Tile clock insertion at SS | 250 ps | 197.1 to 230.7 ps, mean 212.3 ps | flow report, sign-off mean |
| Top insertion to the tile pins at SS, and their spread | 250 ps, 15 ps | 187.1 to 196.1 ps, spread 8.9 ps | flow report |
| SLVT share of cells | 25% per level | tile 1.08%, top 5.83% | `scripts/check_metrics.py` |
| Tile outline | 58% utilization, height = 2 x width | 56.91%, 66.96 x 133.92 um (8,967 um2, goal 8,480 to 9,150) | sign-off `goals`, `scripts/check_metrics.py` |
| Register-file peak placement density | 80% | 77.9% | `scripts/check_metrics.py` |
| Top channels, and hold buffers in them | at most 10 um, none | 8.640 to 9.504 um, 0 of 3,241 hold buffers | `scripts/check_metrics.py` |
| Static IR drop | tile 0.5%, top 1.5% | tile VDD 0.369%, VSS 0.330%; top VDD 1.334%, VSS 1.338% | sign-off |
| Power at the sustained workload | none | tile 15.3 mW, top 195.0 mW with the tiles and SRAMs | sign-off `power` |
| Slew, capacitance and clock slew | Liberty limits, 60 ps clock slew at TT | within limits; worst slew 272.5 ps (tile) and 293.3 ps (top) at SS against 320 ps, clock slew 32.3 ps (tile) and 45.4 ps (top) | sign-off `electrical`, `clocks` |
| DRC, LVS and routing | clean | 0 router violations, drc and lvs pass at both levels, `levels` passes at the top | sign-off |
| Scan | every chain shifts, at most 2,500 flip-flops | tile 4 chains of 1,135 and 1,136 flip-flops, top 26 chains, longest 2,271, every chain shifts at both levels | `scripts/check_scan.py` |
| No control output unknown after reset | none | none, on the RTL and on both final netlists | `scripts/check_reset_x.py` |

Paths that touch the SRAMs are timed with the kit's typical-only SRAM view and
a 10% derate at every corner, so their slacks at the top are estimates, as are
the SRAM share of the top's power and IR drop.

The planned size follows the first synthesis. A tile at six targets, the
accepted low end, holds about 31,500 logic cells, and the top about 5,700 of
its own, against the hand-off sheet's estimates of 27,000 and 14,000. Nothing
was padded or cut to meet the estimate of about 340,000 cells in all.

The hand-off views are built by `make views` into `build/views/` (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and the SDC of the `func` and `shift`
modes for each level). `doc/integration.rst` lists them and gives the pins,
budgets, clock insertion, power hookup, resets and scan chains.

What is open: no target. Two things stand as known limits of the release:

- The `make signoff` of the release stopped at the top's `record` check,
  because the recorded setup slack predated the tile's lower clock tree. The
  figures were recorded again and the release commit carries them, and
  `signoff run --release` then passed at both levels on the same build
  (`runs/release_1_0.rst`). No `make signoff` has run from a clean checkout of
  `f96f4fd` itself, whose sources equal those of `be72aba`.
- The tile's register spread at SS grew from 25.2 ps (clean-2) to 33.6 ps,
  because one delay cell (16 to 20 ps) is coarser than the leaf tolerance of
  10 ps. It is within every budget.

Every own check has been seen to fail on a bad input (`make own-checks-bad`,
record in `runs/own_checks_bad_inputs.rst`). The flow's own IR estimate
(`make top-ir`, `flow/top/6_ir.tcl`) gives M8 and M9 the resistance of M7 and
reads several times the drop that sign-off reads with the kit's values, so
sign-off is the judge of IR drop.

## Tools

The project needs the machine's `signoff` command (the sign-off of every
level), OpenROAD-flow-scripts at `$FLOW_HOME` with the asap7 platform (synthesis
only), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog
13, KLayout, GNU make and Python 3 with pytest and numpy.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: model tests, the reset check and its bad inputs, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the tile's flow through placement with its floorplan check and that check's bad inputs, and `signoff run --early` on the placed tile and the synthesized top (13 minutes on 15 cores). It ends by naming the steps that passed and those that failed |
| `make cases` | Regenerates the bench vectors in `tests/cases/` from the model |
| `make tile-place`, `tile-eco`, `tile-final`, `tile-views` | Tile flow to placement, through the post-route ECO, to GDS, and its hand-off views |
| `make top-place`, `top-eco`, `top-final`, `top-views` | Top flow on the tile's views. `top-final` also rewrites `signoff/fpa_top.bumps.toml` from the final layout |
| `make views` | Both levels' GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and the SDC of both modes in `build/views/`, failing on a missing or extra file |
| `make signoff` | Rebuilds every level from a clean checkout, runs `signoff run` on the tile and then the top, and the own checks (`make own-checks`). A release passes `SIGNOFF_FLAGS=--release` |
| `make own-checks-bad` | Runs every own check on inputs made bad on purpose, and passes when each fails as it should |

Every stage of the flow saves a database under `build/` and is rebuilt only
when the content of its inputs changes. The thread count (`FLOW_THREADS`, 6 by
default) counts as an input, because results differ with it. Detailed routing
writes its database and then extracts it, and the ECO stage (`5_3_eco`) times
that extraction at SS and FF. When hold misses a 5 ps margin, setup misses or
any slew or capacitance limit is broken, it repairs with every existing cell
locked, removes the wires of the changed nets and routes again. Otherwise it
passes the database through. In run release-1.0 the tile took 46 minutes to
its views, the top 28 minutes, the tile's sign-off 11 minutes, the top's 45
minutes (41 of them in `drc`) and the own checks about 14 minutes.
