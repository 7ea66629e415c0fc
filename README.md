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

<img src="runs/images/top_final.png" width="260" alt="Routed fpa_top with its twelve tiles">

The specification is `doc/specification.rst`, with the ports and registers in
`doc/interface.rst`, the rounding of every step in `doc/arithmetic.rst`, the
design review in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`. Runs and their records are in `runs/`.

## Status

The tile is **signed off** in run clean-2 (`SIGNOFF PASS`), a clean
`make signoff` of commit `a05fa39`, whose tile sign-off was also run alone on
the finished tile while the top was built. The top is **not signed off yet**.
Its sign-off within clean-2 had not finished when these figures were taken. In
the previous clean run, clean-1 (commit `863051f`), the top's own sign-off
passed every check except `levels`, which failed only because that run's tile
failed on a VSS drop of 0.507% and eight slew pins. Commit `a05fa39` fixed both
(centred M5 straps, and a slew repair in the ECO stage).

The RTL is frozen at commit `eb7bac7` (see the RTL freeze section of the
specification). No RTL change has been made since. The figures below come from
run clean-1 (flow commit `863051f`, records in `runs/clean_1.rst`,
`runs/tile_t6_band.rst` and `runs/top_band.rst`) unless the row names another
run. The tile's figures of clean-2 are in `runs/clean_2.rst`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Bit-exact results against the model | every result | every bench run passes at both levels, on the RTL and on the synthesized and final netlists | sign-off `bench`, `gatesim`, clean-1 |
| Size | about 340,000 cells | 384,015 cells over both levels (12 tiles of 31,528 logic cells and the top's 5,679) | sign-off `all_levels_cells`, clean-1 |
| Throughput while a list streams | 12 interactions per cycle | 12.0000 | top bench run `workload` |
| Mutants caught, all and control logic | 85% and 70% | tile 93% and 90%, top 93% and 90% | sign-off `mutants`, clean-1 |
| Line and branch coverage | 90% | tile 100% and 100%, top 99.9% and 99.7% | sign-off `coverage`, also in CI |
| Setup at SS, 850 MHz | slack >= 0 | tile +28.2 ps (clean-2), top +67.8 ps (clean-1) | sign-off |
| Hold at FF | slack >= 0 | tile +5.3 ps (clean-2), top +7.9 ps (clean-1; +11.3 ps inside the top, at an SRAM write enable, an estimate) | sign-off |
| Flat timing across the hierarchy (both modes, SS and FF) | slack >= 0, skew 100 ps | setup +59.6 ps, hold +3.6 ps (a scan hop inside tile 0), skew 56.2 ps at SS and 59.2 ps at FF, all 33 chain hops and row turns met (hold +39.6 ps, setup +616.9 ps at worst) | `scripts/check_flat_timing.py`, clean-1 |
| Tile clock insertion at SS | 250 ps | mean 238.7 ps (sign-off figure), latest register **253.3 ps, open** | clean-2 |
| Top insertion to the tile pins at SS, and their spread | 250 ps, 15 ps | 189.7 to 195.9 ps, spread 6.3 ps | flow report of clean-1 |
| SLVT share of cells | 25% per level | tile 1.06%, top 5.85% | `scripts/check_metrics.py`, clean-1 |
| Tile outline | 58% utilization, height = 2 x width | 57.48%, 66.96 x 133.92 um (8,967 um2, goal 8,480 to 9,150) | sign-off `goals`, clean-1 |
| Register-file peak placement density | 80% | 79.4% | `scripts/check_metrics.py`, clean-1 |
| Top channels, and hold buffers in them | at most 10 um, none | 8.640 to 9.504 um, 0 of 3,212 hold buffers | `scripts/check_metrics.py`, clean-1 |
| Static IR drop | tile 0.5%, top 1.5% | tile VDD 0.339%, VSS 0.312% (clean-2; 0.507% on VSS failed in clean-1); top VDD 1.357%, VSS 1.356% (clean-1) | sign-off |
| Power at the sustained workload | none | tile 15.5 mW, top 198.3 mW, of which 193.8 mW in the twelve tiles | sign-off `power`, clean-1 |
| Slew at SS | 320 ps | tile 271.6 ps (clean-2; 330 ps on 8 pins failed in clean-1); top within the limit (clean-1) | sign-off `electrical` |
| DRC, LVS and routing | clean | tile: 0 router violations, drc and lvs pass; top: 0 router violations, drc and lvs pass | sign-off, clean-1 |
| Scan | every chain shifts, at most 2,500 flip-flops | tile 4 chains of 1,135 and 1,136 flip-flops, top 26 chains, longest 2,271, every chain shifts at both levels | `scripts/check_scan.py`, clean-1 |
| No control output unknown after reset | none | none, on the RTL and on both final netlists | `scripts/check_reset_x.py`, clean-1 |

The planned size follows the first synthesis. A tile at six targets, the
accepted low end, holds about 31,500 logic cells, and the top about 5,700 of
its own, against the hand-off sheet's estimates of 27,000 and 14,000. Nothing
was padded or cut to meet the estimate of about 340,000 cells in all.

Paths that touch the SRAMs are timed with the kit's typical-only SRAM view and
a 10% derate at every corner, so their slacks at the top are estimates.

What is closed: the RTL of both levels against the model, the tile
(`SIGNOFF PASS`, clean-2), every check of the top's own sign-off in clean-1,
the top's former hold miss on a list-buffer scan hop, the register-file
density, and a post-route ECO stage at both levels that `make signoff` runs.

What is open:

- The top's sign-off on the clean-2 tile, which was still running.
- The tile's latest register is clocked 253.3 ps after its clock pin at SS
  (clean-2), against the 250 ps insertion budget. It is listed in
  `signoff/pending` with its cause, and `runs/tile_t6_band.rst` records a
  trial that reached 245.6 ps at a cost of 16 ps of setup.
- The hold repair has not shrunk in the tile (3,376 buffers in clean-2 against
  3,244 in t6-bal). The top's fell from 3,414 to 3,201, because its far leaves
  now hang on the nearest branch buffer.
- The own checks have not yet run on the clean-2 layouts. On clean-1 every one
  passed.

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
| `make views` | Both levels' GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC in `build/views/` |
| `make signoff` | Rebuilds every level from a clean checkout, runs `signoff run` on the tile and then the top, and the own checks (`make own-checks`) |
| `make own-checks-bad` | Runs every own check on inputs made bad on purpose, and passes when each fails as it should |

Every stage of the flow saves a database under `build/` and is rebuilt only
when the content of its inputs changes. The thread count (`FLOW_THREADS`, 6 by
default) counts as an input, because results differ with it. Detailed routing
writes its database and then extracts it, and the ECO stage (`5_3_eco`) times
that extraction at SS and FF. When hold misses a 5 ps margin, setup misses or
any slew or capacitance limit is broken, it repairs with every existing cell
locked, removes the wires of the changed nets and routes again. Otherwise it
passes the database through. In run clean-1 the tile took 53 minutes to its
views, the top 31 minutes, the tile's sign-off 15 minutes and the top's about
an hour, most of it in `drc`.
