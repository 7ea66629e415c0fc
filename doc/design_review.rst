=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. Each finding was shown with
a concrete failing case, and the plan was corrected before the RTL was
written. Rows R1 to R10 come from the first review and rows C1 to C3 from a
second review of the corrected plan. Rows D1 and D2 were found during the
design, D1 by working the cycle counts of the array and D2 in the first bench
vectors. Rows E1 to E5 come from a review of the release 1.2 ECO plan before
it was carried out. Rows B1 to B5 come from a review of the release 1.3 plan
before it was carried out, and rows F1 to F3 from the review of release 1.2.

Tile bench runs are written as ``fpa_tile_tb +test=NAME`` and top bench runs
as ``fpa_top_tb +test=NAME``. The status is "passes" when every run in the
row passes on the current design, "open" when a run misses its limit and
"planned" when a run has not been made yet. The Status column names the run or
script that gives each figure.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 22 20 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - At T = 8 and P = 16 the last list entry leaves tile 0's dwell while
       about 19 interactions are still between read A and write-back. A
       pipeline gate that follows the dwell alone freezes them. The results
       miss the last entries, and the frozen sums later land on the next
       group's zeroed accumulators.
     - high
     - The pipeline gate stays open for P + 4 cycles after the last dwell
       cycle, driven by a counter reloaded on every dwell cycle. Chain and
       dwell registers run on the free clock. A tile's result slots are read
       only after its last write-back (drain rule D = P + 2).
     - ``fpa_tile_tb +test=one_entry``, ``+test=back_to_back`` and
       ``+test=list_lengths``, ``fpa_top_tb +test=bank_boundary``
     - passes
   * - R2
     - A tile that starts with its dwell-valid bit at 0 keeps the pipeline
       gate closed through reset. The stages keep random write enables and
       write random sums into the register file within 19 cycles of the first
       entry.
     - high
     - The synchronized reset opens every clock gate of its domain.
     - four-state run (``scripts/check_reset_x.py``),
       ``fpa_tile_tb +test=reset_mid`` (``rst_n`` in mid-traffic, twice, then
       every slot reads zero and the case runs again),
       ``fpa_top_tb +test=compute_reset`` (``rst_n`` alone in mid-traffic,
       twice, then the next group's results)
     - passes. ``scripts/check_reset_x.py`` on the RTL and on the
       synthesized tile, and both bench runs.
   * - R3
     - Each accumulator bit has a single clock pin. With only the Write 0 gate,
       a target load leaves the old sums in place. With only the Write 1 gate,
       every write-back is lost.
     - medium
     - Each entry has a position gate (Write 1) and an accumulator gate
       (Write 0 or Write 1), and a 2:1 multiplexer selects zero on Write 1.
     - ``fpa_tile_tb +test=back_to_back``, whose second group follows nonzero
       first-group sums
     - passes
   * - R4
     - The east neighbour pulses its first credits in cycles 1 and 2 after a
       shared reset release, while the block's synchronizer still holds
       reset. The block starts with no credits and the link deadlocks once
       both banks fill. A reset in mid-traffic also strands the credits of
       the slots in flight.
     - high
     - The compute reset is shared with both neighbours. The neighbour grants
       no earlier than cycle 8 and the block counts from cycle 4. A credit is
       used when a result leaves, and a slot is issued only while the credits
       exceed the slots in flight.
     - ``fpa_top_tb +test=credits`` and ``+test=compute_reset`` (credits sent
       from the third edge after ``rst_n`` falls to cycle 3 after it rises
       are ignored, and a reset in mid-traffic strands none), with an
       assertion that the count never goes negative and a check that every
       credit granted is used
     - passes
   * - R5
     - With a toggle synchronizer, one write leaves the register-side toggle
       at 1. A register reset returns it to 0, and the compute side sees an
       edge and loads the reset value. After a compute reset the result
       depends on the parity of the writes made during it.
     - high
     - A pending flag drives a four-phase request and acknowledge. The end of
       either reset sets the flag again.
     - ``fpa_top_tb +test=compute_reset``: ``rst_n`` alone in mid-traffic,
       with the next group's first target offered through the reset and not
       taken in cycle 4 after the rise or before the configuration crosses.
       ``fpa_top_tb +test=reg_reset``: ``reg_rst_n`` alone in mid-traffic
       with an ``EPS2`` write in flight, a read held through the reset and a
       read raised in cycle 1 after the rise, each answered by the fourth
       edge after the domain is out of reset, and the next groups at 0x3F80
     - passes
   * - R6
     - The softening value was to be taken at a group boundary long after the
       crossing, while a second write could be changing the register side. A
       mix of a new bit 14 and old bits 13:7 gives +Inf or 2^-125.
     - medium
     - The compute side copies the value into a holding register on the
       synchronized request, while the register side holds it still, and
       makes it active at the next LOAD.
     - ``fpa_top_tb +test=config`` (two writes 30 ns apart and a write during
       a group)
     - passes
   * - R7
     - The plan set no insertion budget. With 350 ps of insertion in the tile
       and 350 ps in the top, the review estimated a 157 ps miss on the east
       link. The port budgets count from the mean clock arrival, so the
       insertion cancels, but its 5% derate (about 35 ps) and the unshared
       tree remain.
     - medium
     - Insertion at SS is at most 250 ps inside the tile and 250 ps from the
       top's root to the tile clock pins.
     - clock-tree runs (``flow/tile/4_cts.tcl``, ``flow/top/4_cts.tcl``),
       skew and port paths in ``scripts/check_flat_timing.py``
     - passes. In run release-1.1 the tile's registers are clocked 196.8 to
       225.9 ps after its clock pin at SS (mean 213.4 ps), and the top reaches
       the tile pins at 187.5 to 194.5 ps. ``scripts/check_flat_timing.py``
       measures 47.3 ps of skew at SS and 49.0 ps at FF across both levels.
   * - R8
     - With the chain-input minimum delay set to the neighbour's
       clock-to-output alone, the tile sees +10 ps of hold slack and adds no
       buffer. Flat timing adds 15 ps of pin skew and about 14 ps of
       unshared derate, so 4,476 hop endpoints miss hold by about 19 ps and
       their repair falls into the 10 um channels.
     - medium
     - The chain-input minimum delay is the neighbour's clock-to-output at FF
       less 15 ps and less the unshared derate (about 30 ps in all), so the
       receiving tile carries its own hold buffers.
     - hold at FF across the hierarchy in ``scripts/check_flat_timing.py``,
       hold buffers in the channels in ``scripts/check_metrics.py`` (must be
       0)
     - passes. The minimum is now 9 ps, derived from release 1.0's own tile
       at the lightest hop load. In run release-1.1,
       ``scripts/check_flat_timing.py`` finds every hop and row turn of the
       three chains within setup (worst +668.1 ps) and hold at FF (worst +34.8
       ps in the functional mode, and +0.8 ps over every path of the shift
       mode), and ``scripts/check_metrics.py`` counts none of the top's 717
       hold-repair cells in the channels.
   * - R9
     - ``SDFHx1`` at SS has 68 to 85 ps of clock-to-output and 25 to 33 ps of
       setup, and the derate on data and both clock paths takes about 65 ps.
       A stage sized to 1,016 ps misses by about 48 ps.
     - medium
     - Stages are sized to about 940 ps of logic and wire. A single-stage
       BF16 add still missed setup at SS by up to 90 ps after the clock tree
       and global route, and the routed P = 13 tile measured -59.9 ps at
       sign-off, so every BF16 add now takes two stages (P = 16). The
       accumulate loop stays at 4 cycles.
     - tile clock-tree and global-route runs at SS with scan flip-flops,
       clock gates, derates and uncertainty (``flow/tile/4_cts.tcl``,
       ``flow/tile/5_1_grt.tcl``), then the tile sign-off run
     - passes. The tile's sign-off run of release-1.1 meets setup at SS by
       +49.4 ps, and flat timing across both levels by +49.4 ps.
   * - R10
     - The SRAM Liberty gives 1.345 pJ per clock edge. An ungated macro at
       850 MHz draws 2.42 mW against the 1.5 mW counted, 9.7 mW for four
       instead of 6.0 mW.
     - medium
     - Each SRAM clock is gated by its access enable through the clock-gate
       wrapper.
     - the top's power run in sign-off with the activity of
       ``fpa_top_tb +test=workload``, and its IR run at that power
     - passes. The top's sign-off power and IR runs (release-1.1) use the
       workload's activity, and the drop is 1.246% on VDD and 1.294% on VSS
       against 1.5%.
   * - C1
     - A short compute reset clears the active and held softening values. A
       group sent at once starts its LOAD before ``EPS2`` has crossed again,
       so it runs with the cleared value and its results differ from the
       model at the value that ``EPS2`` reads back.
     - high
     - The compute reset sets "configuration needed", and ``west_ready``
       stays low until a configuration has crossed after the reset.
     - ``fpa_top_tb +test=compute_reset`` (a long pulse and one of two
       cycles, each with a one-target group offered from the third edge after
       the fall and held until ``west_ready`` rises),
       ``fpa_tile_tb +test=reset_mid``
     - passes
   * - C2
     - Two ``EPS2`` writes 30 ns apart. The second write arrives while the
       first value is crossing, and clearing the pending flag at the end of
       that crossing erases it. The array keeps the first value while
       ``EPS2`` reads back the second.
     - high
     - The flag is cleared when the register side copies ``EPS2`` into the
       transfer register, which it does in no cycle of a write. A new crossing
       starts whenever the flag is set and none is in flight, so the later
       value wins and crosses next.
     - ``fpa_top_tb +test=config``
     - passes
   * - C3
     - In the top's IR-drop run the twelve tiles are abstracts and draw no
       current. The run sees only the top's own cells and the four SRAMs and
       reports a small drop, and a grid sized from it fails once the tiles
       draw their current through the top's mesh.
     - high
     - In the top's IR run each tile's supply pins are loaded with the tile
       power of the sustained workload, and the top grid is sized from that
       estimate.
     - the top's IR run in sign-off, with tile currents
     - passes. Sign-off loads each tile with its own run's power (14.2 mW,
       release-1.1) and reads 1.246% and 1.294%. The flow's own
       ``flow/top/6_ir.tcl`` gives M8 and M9 the resistance of M7 and reads
       far more, so sign-off is the judge.
   * - D1
     - The held softening value was made active when LOAD started, and LOAD
       waited only for the previous group's last result slot. After a full
       group with free credits, ``cfg_eps2`` then changed while tile 11 still
       computed the group's last entry, and five of its six targets took the
       next group's value for that entry.
     - high
     - LOAD also waits SETTLE cycles after the previous group's last list
       entry, so the value changes only after that entry has passed the
       softening stage of every tile.
     - ``fpa_top_tb +test=config``, op 6 (a write while a full group streams
       and the next group waits, with the list ending on an entry at the
       group's last target in tile 11)
     - passes
   * - D2
     - The first vectors put no near pair in the groups that followed a
       softening change or a reset. Far pairs hide the softening value below
       BF16 resolution, so a stale value gave the same results and a fault
       that kept it would have passed.
     - medium
     - Every group after a softening change or a reset carries a coincident
       pair and a near pair.
     - ``fpa_top_tb +test=compute_reset``, ``+test=reg_reset`` and
       ``+test=config``
     - passes
   * - E1
     - A new flip-flop is stitched and clocked by distance, not by its clock.
       The compute-clock flip-flop that carries the flag into the snapshot
       sits beside the register block, so the nearest chain is the
       register-clock chain. In ``shift`` mode its hop launches at about 45 ps
       and captures at about 270 ps at FF, a hold miss of about 200 ps. The
       shift SDC, with a false path between the clocks, and the scan
       simulation, which drives both clocks from one source, do not show it.
     - high
     - Each new flip-flop joins a chain of its own clock and a leaf of that
       clock's tree. ``scripts/check_scan.py`` fails on any chain that holds
       flip-flops of two clocks.
     - ``scripts/check_scan.py`` with a bad input (a chain with flip-flops of
       both clocks), hold at FF of the new hops in the ``shift`` mode of
       sign-off ``slack``, the clock sources in sign-off ``equiv``
     - passes. In run eco-c each new flip-flop sits on a chain and a leaf of
       its own clock, and ``shift`` hold at FF is +8.0 ps.
       ``check-scan-bad-clock-mix`` fails as it should on release 1.1's top
   * - E2
     - Fill after routing, and extraction before the final write. Decap cells
       placed after detailed routing sit on the fresh M1 and V1 pin access,
       and ``drc`` fails late. An extraction made before the database is
       written drops the router's patches.
     - high
     - Each ECO round removes the fill, edits with the start cells fixed,
       legalizes, fills again, ends the incremental global route, routes,
       writes the database and then extracts.
     - sign-off ``drc`` and ``lvs`` of the ECO'd top, ``frozen`` placement
     - passes in run eco-c: ``drc``, ``lvs`` and ``frozen`` placement pass
   * - E3
     - The flag is raised where the entry is stored, thousands of cycles
       after it is accepted. Under backpressure a list entry with an Inf mass
       waits in the west skid buffer until a bank frees, about 3,000 compute
       cycles at T = 6. Raised beside ``ORPHAN`` in the bank writer, the bit
       appears about 700 register cycles after the transfer, against the
       limit of 12.
     - high
     - The event is detected where the record is accepted on the west link
       (``top_west``).
     - ``fpa_top_tb +test=mass_flag_compute``, with a flagged entry accepted
       while both banks are full and the bit read within 12 ``reg_clk`` cycles
     - passes in runs eco-c and release-1.2 (``fpa_top_tb +test=mass_flag_compute``)
   * - E4
     - The post-route repair of the ECO is global. The stock repair works on
       every net, with slew margins that the top's worst slew (295.6 ps)
       already exceeds, and it legalizes again what it resizes. Untouched
       start cells can then move, and ``frozen`` placement fails.
     - medium
     - The start cells stay fixed, and any repair is limited to the ECO's own
       nets and cells.
     - the ``frozen`` figures ``cells_moved`` and ``cells_resized``
     - passes in run eco-c: no repair was needed, and ``frozen`` gives
       0 cells moved and 0 resized
   * - E5
     - A mass of 0x7F7F_FFFF is finite but rounds to BF16 Inf. The result can
       carry Inf and set ``NONFINITE`` while ``NONFINITE_MASS`` stays 0.
     - low
     - The Register map section of the interface states that the flag judges
       the FP32 value at the link, and the test expects exactly that.
     - ``fpa_top_tb +test=mass_flag``, with a mass of 0x7F7F_FFFF
     - passes in runs eco-c and release-1.2 (``fpa_top_tb +test=mass_flag``)
   * - B1
     - The lock still held release 1.0's sources. Copying the lock in before
       the fold restores 1.0's RTL and bench, so the top loses ``REVISION``
       and ``STATUS`` bit 6, or the fold makes ``lock`` fail in CI and in the
       release run.
     - high
     - The lock holds release 1.2's patched bench vectors, and ``rtl/`` and
       ``tb/`` have left it. The diff of the fold against 1.2's patched copies
       is in the run record.
     - sign-off ``lock`` on the folded sources, ``make cases``, the diff in the
       run record
     - passes: ``lock`` passes at both levels in run r13a, and ``make cases`` regenerates ``tests/cases/`` unchanged. The diff is in the record of release 1.3
   * - B2
     - The scan-input derivation named drivers that do not exist. No tile
       scan input is driven by another tile: inputs 0 and 2 come from the
       top's scan ports and inputs 1 and 3 from the tile's own scan outputs.
       A figure derived as for the chain inputs is optimistic for the
       port-fed inputs, and one above the 9 ps budget fails ``sdc``.
     - medium
     - The figure is derived for each kind of driver, the smaller is taken,
       and it stays at or below 9 ps.
     - sign-off ``sdc`` at the tile, flat ``shift`` hold at every tile's scan
       inputs (``scripts/check_flat_timing.py``)
     - passes at the tile: ``sdc`` passes in run r13a with 0 ps on ``scan_in*`` in both modes. Flat ``shift`` hold at the tiles' scan inputs: +5.2 ps at FF, worst over every path of the flat layout, in run release-1.3
   * - B3
     - The spread target was to be measured by a project script. Sign-off
       already reports ``clock_skew_ns`` over the top's own registers, and a
       project script for the same figure would copy a sign-off check.
     - medium
     - A ``[[goal]]`` on ``clock_skew_ns`` with a maximum of 30 ps in the top's
       configuration.
     - sign-off ``goals``
     - passes in run release-1.3: 26.0 ps (32.9 ps in run r13a, which failed)
   * - B4
     - A new implementation cannot promise every figure of release 1.2. Hold
       repair aims at 12 ps before routing and repairs after routing only
       below 5 ps, so a new run of the same flow can end a few ps either side.
     - medium
     - The release is held to the specification's limits and the job limits
       of releases 1.1 and 1.2, and every figure is recorded beside 1.2's,
       with each worse one explained.
     - the table against release 1.2 in the run record
     - the table in the record of release 1.3
   * - B5
     - ``REVISION`` kept at 1.2's value. Software reads it to tell releases
       apart, and release 1.3 is synthesized again.
     - low
     - Release 1.3 reads 0x0000_0103.
     - ``fpa_top_tb +test=basic`` and ``+test=mass_flag``, which read
       ``REVISION`` and write to it
     - passes in run r13a. With the RTL set back to 0x0000_0102, run ``basic`` fails with ``REVISION: read 00000102, expected 00000103``
   * - F1
     - The scan check's build raced. In the clean ``make -k -j 3`` of
       release 1.2, Verilator's hierarchical build of the top scan bench did
       not link (``undefined reference to fpa_tile_protectlib_create``), and
       ``own-checks-eco`` failed although the same check passed alone.
     - medium
     - ``scripts/check_scan.py`` strips the parent make's flags, verilates
       only, and builds the tile library before the bench, each with its own
       ``-j``.
     - ``check-scan`` from empty folders under ``make -j 3`` beside another job
     - passes: ``check-scan`` passed 94 items from empty folders under ``make -j 3`` beside another job in six runs. In run release-1.3 ``own-checks`` passed check-scan under ``make -k -j 3``
   * - F2
     - The record of release 1.2 gave 6,035 synthesized cells for the patched
       RTL, while sign-off's ``synth_cells`` read 6,056.
     - low
     - The record gives the release run's count and says which is which.
     - sign-off ``size`` of run release-1.2
     - corrected in the record of release 1.2: 6,056 cells in run
       release-1.2, with 5,673 logic cells and 1,618 registers
   * - F3
     - The worst hold path of the ECO'd top moved by 0.04 ps although the ECO
       does not touch it, and the cause was not traced.
     - low
     - Release 1.3 builds a new tree, which makes the path moot. No action
       beyond a line in the record.
     - none
     - recorded in the record of release 1.3

The top-level checks of R7 and R8 ran on the P = 13 tile and the top built
around it. On the same layouts ``scripts/check_scan.py`` shifts every chain
(4 chains of 1,053 flip-flops in the tile, and 24 joined chains of 2,106 and
the top's own chains of 1,473 and 142). Two limits of the specification are
still missed there. The register file reaches a peak density of 91.7% after
the tree and repair against 80% (``scripts/check_metrics.py``), and
``scripts/check_flat_timing.py`` finds -43.8 ps of hold at FF on the
``east_data`` output registers. The skew of R7 comes from the top's east-link
registers, which are clocked early against the tiles' register files. The
sign-off crossing check, which also covers R5, R6 and C2, has not run yet.

The review also checked these points and found them sound: the accumulate
loop at T = 6 (A = 4 against a revisit every 6 cycles), 4-bit hop and slot
fields for T up to 10, the bank capacity with 120 targets at T = 10, the chain
order over twelve hops, the rule that the next group's targets never overwrite
an unread result, the tile and top cell counts and outline, the pin counts per
edge, the 10 um hop channels, and the row turns, which use about 58% of the
M3, M5 and M7 tracks of a 10 um strip.
