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

<img src="runs/images/top_release_1_4b_clock.png" width="260" alt="Compute clock of the release 1.4 top over its twelve tiles, delay cells' nets in yellow (run var3, whose final layout equals release-1.4b's file for file)">

The specification is `doc/specification.rst`, with the ports and registers in
`doc/interface.rst`, the rounding of every step in `doc/arithmetic.rst`, the
design review in `doc/design_review.rst` and the integration notes in
`doc/integration.rst`. Runs and their records are in `runs/`.

## Status

**Release 1.4 is commit `287c03b`, and both levels are signed off.** One
`make signoff SIGNOFF_FLAGS=--release` of that commit, in a clean checkout
with an empty `build/` and not moved during the run (run release-1.4b, 6
threads, 3 hours 28 minutes in all), gave `SIGNOFF PASS` for `fpa_tile` and
`fpa_top`, and every own check passed, the flat timing check among them.
Nothing is open in `signoff/pending`. Release 1.4 keeps the configuration and
status crossings in step through resets of either domain, so that the first
group after a compute reset uses the `EPS2` value that reads back and no
status event of the first records after a compute reset is lost. It times
`scan_en` in `shift` mode at both levels with its 5 ns budget. `REVISION`
reads 0x0000_0104, and the top bench runs `mass_flag`, `mass_flag_compute`
and `mass_flag_register` again. The top's post-route leaf delays leave no
leaf the latest at SS or more than 7 ps late at FF, timing is repaired only on
complete parasitics, and the compute clock's port inputs are repaired
counting from the tile registers' due arrival. The records are
`runs/release_1_4.rst` (function, crossings, `scan_en`) and
`runs/release_1_4_layout.rst` (layout and release run), and every figure
below comes from run release-1.4b unless the row says otherwise.

| Release | Commit | What changed |
|---|---|---|
| 1.0 | `f96f4fd` | First sign-off of both levels (`runs/release_1_0.rst`) |
| 1.1 | `04d8063` | Hold repair cut from 3,034 to 540 cells a tile and from 3,241 to 717 in the top: scan chains restitched along the clock leaves, a chain-input minimum of 9 ps derived from the sending tile, delay cells for hold repair, a top hold margin of 12 ps. Tile outline 65.34 x 130.68 um. Power 14.22 mW a tile and 182.5 mW in all. The top now repeats exactly from a clean checkout (`runs/top_repeat.rst`) |
| 1.2 | `d2b5d87` | ECO on release 1.1's routed top: `STATUS` bit 6 (`NONFINITE_MASS`, a list entry with an Inf or NaN mass accepted on the west link) and `REVISION` at 0x014 (0x0000_0102), and `STATUS` bits 2 to 6 now read 0 in the first cycle of a compute reset too. 34 cells added, none moved, 99 nets rerouted. The tile, ports and pins are those of 1.1 (`runs/release_1_2.rst`) |
| 1.3 | `c8b9080` | Release 1.2's function in the sources (`REVISION` 0x0000_0103). The tile's scan inputs take a derived minimum input delay of 0 ps. The top's tree takes SLVT delay cells chosen at SS and FF, and the ECO stage delays early leaves and the tile tree's trunk on the routed layout. Rebuild from its own commit with `make signoff` (`runs/release_1_3.rst`) |
| 1.4 | `287c03b` | The crossings stay in step through resets of either domain (`EPS2` written during a compute reset is used by the first group after it, no status event of the first records after a compute reset is lost, the snapshot stays still until it is copied), `REVISION` 0x0000_0104. `scan_en` is timed in `shift` mode at both levels. The three `mass_flag` bench runs are back in the top's sign-off. The top's post-route leaf delays take a second pass, make no leaf the latest at SS or more than 7 ps late at FF, and the port inputs' hold is repaired counting from the tile registers (`runs/release_1_4.rst`, `runs/release_1_4_layout.rst`) |

No release carries a git tag. Each release rebuilds from its own commit with
`make signoff SIGNOFF_FLAGS=--release` in a clean checkout: 1.0 from
`f96f4fd`, 1.1 from `04d8063`, 1.2 (tile, release 1.1's top and the ECO) from
`d2b5d87`, 1.3 from `c8b9080`, and 1.4 from `287c03b`. Main no longer builds the ECO of release
1.2; its patch is folded into `rtl/`, `tb/`, `model/` and `tests/cases/` (see
the RTL freeze section of the specification). Release 1.2's patch, ECO and
picture scripts, make file, sign-off configuration and design file are kept in
`eco/release_1_2/`, outside the build and CI. They run at `d2b5d87`, where
they stand in `eco/`, `flow/`, `signoff/` and `designs/`. No other ECO or metal
change of an earlier release is kept apart: the post-route ECO stages
(`5_3_eco`, `5_4_leaves`) are part of every build.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Bit-exact results against the model | every result | every bench run passes at both levels, on the RTL and on the synthesized and final netlists | sign-off `bench`, `gatesim` |
| Size | about 340,000 cells | 384,060 cells over both levels (12 tiles of 31,528 logic cells and the top's 5,724, from a synthesis of 6,107 cells) | sign-off `all_levels_cells` |
| Throughput while a list streams | 12 interactions per cycle | 12.0000 | top bench run `workload` |
| Mutants caught, all and control logic | 85% and 70% | tile 93% and 90%, top 93% and 85% | sign-off `mutants` |
| Line and branch coverage | 90% | tile 100% and 100%, top 99.9% and 99.7% | sign-off `coverage`, also in CI |
| Setup at SS, 850 MHz | slack >= 0 | tile +55.3 ps, top +84.4 ps (`rst_n` to its synchronizer; release 1.3: +66.5 ps) | sign-off |
| Hold at FF | slack >= 0 | tile +7.1 ps, top +6.9 ps (`u_list_buffer.read_select[3]` to `read_select_late[3]`; release 1.3: +5.3 ps) in both modes | sign-off |
| Flat timing across the hierarchy (both modes, SS and FF) | slack >= 0, skew 100 ps | setup +26.8 ps (`scan_in[1]` to tile 0), hold +0.8 ps (`scan_in[16]` to a scan input of tile 8), skew 41.2 ps at SS and 25.1 ps at FF, all 33 chain hops and row turns met (hold +33.9 ps at worst); release 1.3 read setup +7.8, hold +5.2 and skew 45.4 and 30.2 ps | `scripts/check_flat_timing.py` |
| Tile clock insertion at SS | 250 ps | 197.5 to 226.4 ps, mean 213.2 ps | flow report of the final stage |
| Top insertion to the tile pins at SS, and their spread | 250 ps, 15 ps | 225.5 to 233.4 ps, spread 7.8 ps | flow report of the final stage |
| SLVT share of cells | 25% per level | tile 1.12%, top 9.81% | `scripts/check_metrics.py` |
| Tile outline | 58% utilization within 2 points, height = 2 x width | 57.77%, 65.34 x 130.68 um (8,539 um2, goal 7,980 to 9,150) | sign-off `goals`, `scripts/check_metrics.py` |
| Register-file peak placement density | 80% | 72.5% | `scripts/check_metrics.py` |
| Top channels, and hold buffers in them | at most 10 um, none | 7.560 to 9.396 um, 0 of 887 hold-repair cells | `scripts/check_metrics.py` |
| Hold-repair cells (release 1.1 and 1.2 limits) | 540 a tile, 717 in the top | tile 544, top 887 (both missed) | `scripts/hold_breakdown.tcl` |
| Static IR drop | tile 0.5%, top 1.5% | tile VDD 0.32%, VSS 0.31%; top VDD 1.26%, VSS 1.37% | sign-off |
| Power at the sustained workload | 15.3 mW a tile, 184.3 mW in all | tile 14.22 mW, top 183.59 mW with the tiles and SRAMs (release 1.3: 183.00 mW) | sign-off `power` |
| Slew, capacitance and clock slew | Liberty limits, 60 ps clock slew at TT | within limits; clock slew 32.0 ps (tile) and 46.9 ps (top, release 1.3: 53.1 ps) | sign-off `electrical`, `clocks` |
| Spread of the top's compute-clock registers (goal of release 1.3) | 30 ps at each corner | 29.5 ps, the largest over the corners, at SS (sign-off); 22.0 ps at FF in the flow's report of the final stage; TT not read on its own (release 1.3: 19.2, 18.9 and 26.0 ps at SS, TT and FF) | sign-off `goals` (`clock_skew_ns`) |
| DRC, LVS and routing | clean | 0 router violations, drc and lvs pass at both levels, `levels` passes at the top | sign-off |
| Scan | every chain shifts, at most 2,500 flip-flops | tile 4 chains of 1,135 and 1,136 flip-flops, top 26 chains, longest 2,271, the top's own chains 24 (`clk`, 1,477) and 25 (`reg_clk`, 146) each of one clock, every chain shifts at both levels | `scripts/check_scan.py` |
| No control output unknown after reset | none | none, on the RTL and on the final netlists of the tile and the top | `scripts/check_reset_x.py` |

Paths that touch the SRAMs are timed with the kit's typical-only SRAM view and
a 10% derate at every corner, so their slacks at the top are estimates, as are
the SRAM share of the top's power and IR drop.

The planned size follows the first synthesis. A tile at six targets, the
accepted low end, holds about 31,500 logic cells, and the top about 5,700 of
its own, against the hand-off sheet's estimates of 27,000 and 14,000. Nothing
was padded or cut to meet the estimate of about 340,000 cells in all.

The hand-off views are built by `make views` into `build/views/` (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and the SDC of the `func` and `shift`
modes for each level). `doc/integration.rst`
lists them and gives the pins, budgets, clock insertion, power hookup, resets and scan chains.

What is open: no sign-off item and no own check. Known limits of release 1.4:

- Hold-repair cells miss the job limits: 544 a tile against 540 (one more for
  `scan_en`) and 887 in the top against 717. By endpoint class the top has
  146 at ports, 129 at SRAM pins, 4 at scan inputs, 37 on scan hops and 571
  on internal paths (427 in release 1.3).
- The spread of the top's registers, 29.5 ps at SS, is 0.5 ps under its goal
  of 30 ps. The leaves of the west pin registers hang on a branch buffer 68 to
  88 um away and arrive 25 to 30 ps early at SS but only 3 to 6 ps at FF, so a
  delay cell that meets SS makes them up to 7 ps late at FF, and the second
  pass allows that.
- Flat hold is +0.8 ps at FF, from `scan_in[16]` to a scan input of tile 8,
  a port path that ends in a tile.
- The port inputs' hold repair counts from the tile registers' due arrival
  as the flow reckons it (the tile pins' mean plus the tile view's insertion
  midway between its least and greatest), not from the flat check's own
  reference register.
- The leaf pass measures a delay cell's step once, in front of the first
  leaf and without wires (13.6 ps at SS in the second pass against 15.8 ps in
  the first), and routing a delay cell moves the sibling leaves of its net,
  so the passes are judged by their result.
- The top's IR drop (VSS 1.37% against 1.5%) and power (183.59 mW against
  184.3 mW) are close to their limits.
- In a zero-delay simulation the status handshake's faults do not show at the
  ports, so the sign-off bench cannot see them. `tb/top_crossing_tb.sv`
  (`make check-crossings`) checks them with delayed crossing wires, in CI and
  the own checks, outside sign-off.
- The failures of release 1.3's RTL in the bench runs `compute_reset` and
  `mass_flag_compute` (4 and 3 events lost in 300 resets) depend on the seeds,
  so a timing change could hide them.
- `flow/top/5_4_leaves.tcl` repeats the loading and layer settings of
  `flow/top/5_3_eco.tcl`.

Known limits of release 1.3:

- Hold-repair cells miss the job limits: 543 a tile against 540 (the 0 ps
  scan-input minimum needs 7 cells at the scan inputs where 4 ps needed 4)
  and 724 in the top against 717 (internal paths 413 to 426).
- The latest tile clock pin, `u_tile_5`, arrives at 250.3 ps at SS against
  the 250 ps limit, after the trunk delay of the ECO stage. The pins spread
  11.1 ps.
- The trunk delay is one cell by setting (`top_trunk_delay_cells`, from run
  tree-g), not chosen in the run, because the flow's extraction reading loses
  the parasitics of nets that share their name with an instance, as each
  delay cell's output net does. For the same reason the flow's own tree
  reports after the ECO stage differ from sign-off's, and sign-off is the
  judge of the tree.
- The ECO stage now always routes incrementally (the leaf delays), which adds
  about 20 minutes to the top's flow at 6 threads.
- Flat setup is +7.8 ps, on the scan port `scan_in[1]` to tile 0 in
  `func` mode, and flat hold +5.2 ps.
- Repeatability was shown at 6 threads only.

Known limits of release 1.2:

- In a clean `make signoff SIGNOFF_FLAGS=--release` of `d2b5d87` at 6 threads
  on a second machine, `own-checks-eco` failed in check-scan: Verilator's
  hierarchical build of the top scan bench did not link (`undefined reference
  to fpa_tile_protectlib_create`), a race in the build under `make -k -j 3`.
  The same check passed alone (94 items), and every sign-off passed.
  `scripts/check_scan.py` orders that build from release 1.3 on.
- The flat hold margin is thin: +1.5 ps on the top's input `west_data[124]`.
- The top's own registers spread 49.2 ps at FF.
- The tile's scan inputs had a minimum input delay of 4 ps against a comment
  that said 9 ps.
- One mutant of the new logic survives a hand-made mutation run: the compute
  reset of `u_status.events[4]`, which by reasoning cannot reach `STATUS`.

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
| `make ci` | The test command, run by `.ci/run`: model tests, the reset check and its bad inputs, the crossing bench and its bad inputs, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the tile's flow through placement with its floorplan check and that check's bad inputs, `signoff run --early` on the placed tile and the synthesized top (15 minutes 41 seconds from a clean checkout with an empty HOME on 15 cores at `03596d4`, at low priority beside the top's post-route passes of run release-1.4b; 13 minutes 44 seconds at `cb14f38`). It ends by naming the steps that passed and those that failed |
| `make check-crossings` | The crossing bench: the status, configuration and register blocks with delayed crossing wires under 1,164 compute resets and 310 short register resets (`CHECK_CROSSINGS_RTL` names another RTL folder) |
| `make cases` | Regenerates the bench vectors in `tests/cases/` from the model |
| `make tile-place`, `tile-eco`, `tile-final`, `tile-views` | Tile flow to placement, through the post-route ECO, to GDS, and its hand-off views |
| `make top-place`, `top-eco`, `top-final`, `top-views` | Top flow on the tile's views. `top-final` also rewrites `signoff/fpa_top.bumps.toml` from the final layout |
| `make views` | Both levels' GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and the SDC of both modes in `build/views/`, failing on a missing or extra file |
| `make top-cts-corners`, `top-clock-picture` | Read the top's built clock tree at SS, TT and FF, each corner in a session of its own (`reports/4_cts_tree_CORNER.rpt`), and draw the compute clock over the final layout (`reports/6_final_clock.png`) |
| `make signoff` | Rebuilds every level from a clean checkout, runs `signoff run` on `fpa_tile` and `fpa_top`, and the own checks (`make own-checks`). The tile is signed off while the top is built (`SIGNOFF_JOBS`, 3 by default). A release passes `SIGNOFF_FLAGS=--release` |
| `make own-checks-bad` | Runs every own check on inputs made bad on purpose, and passes when each fails as it should |

Every stage of the flow saves a database under `build/` and is rebuilt only
when the content of its inputs changes. The thread count (`FLOW_THREADS`, 6 by
default) counts as an input, because results differ with it. Detailed routing
writes its database and then extracts it, and the ECO stage (`5_3_eco`) times
that extraction at SS and FF. At the tile, when hold misses a 5 ps margin, setup
misses or any slew or capacitance limit is broken, it repairs with every
existing cell locked, removes the wires of the changed nets and routes again,
and otherwise passes the database through. At the top it always puts delay
cells in front of the early register leaves and on the tile tree's trunk, and
routes them with the repair. In run release-1.1 the tile took 39 minutes to its views, the top 30 minutes, the tile's sign-off 8 minutes, the top's 44 minutes and the own checks 14 minutes, 2 hours 15 minutes in all. In run release-1.2, with the tile's sign-off beside the top's flow and the top's sign-off beside the ECO, the whole `make signoff` took 2 hours 10 minutes, of which the ECO stage took 23 minutes and the ECO'd top's sign-off 48 minutes.
