Own checks on bad inputs
========================

The project's six check scripts in ``scripts/`` must each be seen to fail on a
bad input, and a check that cannot run (a missing file, an unparsed line, a
crash or a time-out) must fail rather than pass. ``flow/checks_bad.mk`` shows
this. Each of its targets makes a bad copy of a good input at run time with a
short generator from ``tests/bad_inputs/``, runs the check on the copy and
passes only when the check exits non-zero and prints the line of the item that
was broken. A crash therefore does not count as the expected failure. Each
check is also run once on a missing file. The two floorplan checks print no
line for a missing database (see Findings), so only their exit code is checked
there.

Running the targets
-------------------

You run all six targets with ``make own-checks-bad`` once the Makefile includes
``flow/checks_bad.mk``, or before that with
``make -f flow/checks_bad.mk own-checks-bad``. Every target can also be run on
its own (``check-tile-floorplan-bad``, ``check-top-floorplan-bad``,
``check-metrics-bad``, ``check-scan-bad``, ``check-scan-bad-clock-mix``,
``check-reset-x-bad``, ``check-flat-timing-bad``). ``own-checks-bad`` goes on
after a failing target and names every failed target at the end. Each check run
writes its output to ``BAD_BUILD/NAME.log``, where NAME is the run in the
results table below.

The good inputs are read only and are never make prerequisites, because make
would then start the flow to rebuild them. A target whose good input is missing
stops with a message and fails.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``BAD_BUILD``
     - ``build/checks_bad``
     - bad inputs, work folders and logs
   * - ``BAD_TILE_DB``
     - ``build/fpa_tile/3_place.odb``
     - tile for the floorplan, metrics and scan checks
   * - ``BAD_TOP_DB``
     - ``build/fpa_top_pv/3_place.odb``
     - top for the floorplan, metrics and scan checks
   * - ``BAD_TILE_TIMING_DB``
     - ``build/fpa_tile/4_cts.odb``
     - tile netlist and parasitics for the flat timing check
   * - ``BAD_TOP_TIMING_DB``
     - ``build/fpa_top_pv/4_cts.odb``
     - top netlist and parasitics for the flat timing check
   * - ``BAD_TOP_TILE_LIB``
     - ``build/fpa_tile/placed_views/fpa_tile_ss.lib``
     - tile view read with the top for its parasitic estimate
   * - ``BAD_TILE_ROUTED_DB``, ``BAD_TOP_ROUTED_DB``
     - ``build/fpa_tile/6_final.odb``, ``build/fpa_top/6_final.odb``
     - routed tile and top for the scan clock check
   * - ``BAD_TILE_SETTINGS``, ``BAD_TOP_SETTINGS``
     - ``flow/tile/settings.tcl``, ``flow/top/settings.tcl``
     - settings for the floorplan checks
   * - ``BAD_RTL``
     - ``rtl``
     - RTL for the reset check
   * - ``BAD_TIMEOUT``
     - 3600
     - seconds for one check run, after which the run fails

To repeat the runs on the final layouts, set ``BAD_TILE_DB`` and
``BAD_TILE_TIMING_DB`` to ``build/fpa_tile/6_final.odb``, ``BAD_TOP_DB`` and
``BAD_TOP_TIMING_DB`` to ``build/fpa_top/6_final.odb``, and ``BAD_TOP_TILE_LIB``
to ``build/fpa_tile/views/fpa_tile_ss.lib``.

Bad inputs
----------

The database edits run in OpenROAD (``openroad -no_init -no_splash -exit
-python``) on a copy. Every generator stops with an error when it cannot make
its edit, for example when the register to strip is no longer in the RTL, so a
changed design shows up as a failing target and not as a silent pass.

.. list-table::
   :header-rows: 1

   * - Generator
     - Edit
   * - ``set_setting.py``
     - sets one ``set NAME VALUE`` line of a settings copy (``tile_aspect`` 1.5)
   * - ``tile_regfile_cram.py``
     - stacks outside cells on the centre of the ``regfile`` region until its
       density is 90%
   * - ``tile_slvt.py``
     - swaps evenly spread cells to their SLVT twins until 30% are SLVT
   * - ``scan_break.py``
     - disconnects the SI, SE or CLK pin of the n-th flip-flop of one scan chain
   * - ``scan_clock_mix.py``
     - moves the CLK pin of the n-th flip-flop of one scan chain onto the
       nearest clock leaf of another clock
   * - ``top_move_tile.py``
     - moves one tile east (``u_tile_11`` by 4 um)
   * - ``rtl_drop_reset.py``
     - removes the reset branch of one register in an RTL copy
   * - ``rtl_add_display.py``
     - adds a ``$display`` of a stray line to an RTL copy
   * - ``netlist_stray_text.py``
     - adds a line that is no Verilog to a netlist copy
   * - ``flat_inputs.py``
     - writes a netlist and SS parasitics estimated from placement
   * - ``spef_slow_net.py``
     - scales the resistance and capacitance of one net by 100

The flat timing check needs netlists and parasitics of both levels, which only
the sign-off run writes. ``check-flat-timing-bad`` therefore writes them from
the clock-tree databases with parasitics estimated from placement, and times
the functional mode at SS only. The net from ``u_tile_0/list_out_valid`` to
``u_tile_1`` is then made a hundred times slower.

Results
-------

All rows but the two ``scan-top-clock`` rows, which the section on scan chain
clocks below describes, come from one run of ``own-checks-bad`` on 22 December
2026 from 21:32 to 21:38 UTC at commit 59e6f67, with ``BAD_BUILD`` set to a
scratch folder. The run took 373 s (6 min 12 s wall time), 200 s of it in the
STA session of the flat timing check. A run of the same targets at commit
ac83b4b before the last change to ``tile_regfile_cram.py`` took 412 s and gave
the same items and figures.

.. list-table::
   :header-rows: 1

   * - Script
     - Run
     - Bad input
     - Item that failed
     - Exit
     - Commit, date
   * - ``check_tile_floorplan.py``
     - ``tile-floorplan-aspect``
     - settings with ``tile_aspect 1.5``
     - aspect
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_tile_floorplan.py``
     - ``tile-floorplan-regfile``
     - register-file region crammed to 90%
     - register file region
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_tile_floorplan.py``
     - ``tile-floorplan-scan``
     - SI of flip-flop 400 of chain 1 open
     - scan chains (chain 1 breaks after 399 flip-flops)
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_tile_floorplan.py``
     - ``tile-floorplan-missing``
     - missing database
     - none (abort in the database reader)
     - 134
     - 59e6f67, 2026-12-22
   * - ``check_top_floorplan.py``
     - ``top-floorplan-channel``
     - ``u_tile_11`` 4 um east
     - channel u_tile_10 to u_tile_11
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_top_floorplan.py``
     - ``top-floorplan-scan``
     - SI of flip-flop 50 of chain 25 open
     - chain 25 runs from scan_in[25] to scan_out[25]
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_top_floorplan.py``
     - ``top-floorplan-missing``
     - missing database
     - none (abort in the database reader)
     - 134
     - 59e6f67, 2026-12-22
   * - ``check_metrics.py``
     - ``metrics-slvt``
     - 30% of the tile's cells SLVT
     - tile SLVT share
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_metrics.py``
     - ``metrics-regfile``
     - register-file region crammed to 90%
     - tile register-file density
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_metrics.py``
     - ``metrics-channel``
     - ``u_tile_11`` 4 um east
     - top channel width
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_metrics.py``
     - ``metrics-missing``
     - missing tile database
     - tile (missing)
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_scan.py``
     - ``scan-tile-chain``
     - SI of flip-flop 400 of tile chain 1 open
     - tile chain 1
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_scan.py``
     - ``scan-tile-shift``
     - SE of flip-flop 400 of tile chain 2 open
     - tile shift 2
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_scan.py``
     - ``scan-top-chain``
     - SI of flip-flop 50 of top chain 25 open
     - top chain 25
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_scan.py``
     - ``scan-missing``
     - missing tile database
     - run (missing)
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_scan.py``
     - ``scan-unparsed``
     - tile netlist with a stray line
     - run (unparsed text in netlist)
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_scan.py``
     - ``scan-timeout``
     - ``--timeout 1``
     - run (verilator did not finish in 1 s)
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_scan.py``
     - ``scan-top-clock-mix``
     - flip-flop 71 of top chain 25 moved from ``reg_clk`` to a ``clk`` leaf
     - top chain 25 clock
     - 1
     - dcd3547 with edits, 2026-12-24
   * - ``check_scan.py``
     - ``scan-top-clock-open``
     - CLK of flip-flop 50 of top chain 25 open
     - top chain 25 clock
     - 1
     - dcd3547 with edits, 2026-12-24
   * - ``check_reset_x.py``
     - ``reset-x-tile``
     - no reset on ``dwell_valid`` (``tile_list_chain.sv``)
     - tile list_out_valid
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_reset_x.py``
     - ``reset-x-top``
     - no reset on ``east_valid`` (``top_east.sv``)
     - top east_valid
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_reset_x.py``
     - ``reset-x-missing``
     - missing netlist
     - error: missing file
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_reset_x.py``
     - ``reset-x-unparsed``
     - tile RTL that prints ``reset_x: tile stray line``
     - tile error: unparsed line
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_reset_x.py``
     - ``reset-x-timeout``
     - ``--timeout 0``
     - tile error: iverilog did not finish
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_flat_timing.py``
     - ``flat-timing-hop``
     - net ``u_tile_0/list_out_valid`` 100 times slower
     - func SS hop u_tile_0->u_tile_1 list
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_flat_timing.py``
     - ``flat-timing-missing``
     - missing top netlist
     - run (missing)
     - 1
     - 59e6f67, 2026-12-22
   * - ``check_flat_timing.py``
     - ``flat-timing-timeout``
     - ``--timeout 5``
     - func SS run (sta did not finish in 5 s)
     - 1
     - 59e6f67, 2026-12-22

The good inputs were the tile's placed database of 20:41 and clock-tree
database of 20:32, and the top's placed and clock-tree databases (on the placed
tile views) of 21:07 and 21:09. The work tree held uncommitted edits of a
parallel flow run, among them ``flow/top/settings.tcl``, which the top
floorplan check reads.

Some lines from the bad runs::

   check_tile_floorplan: register file region: 5055 instances, density 90.0% (at most 80%) ... FAILED
   FAIL: channel u_tile_10 to u_tile_11 is 13.504 um (at most 10.0)
   check_metrics: tile SLVT share: 30.00% of 33004 standard cells (L 23102, SL 9902), at most 25%; ... FAILED
   check_scan: tile shift 2: cycle 1137 gave 1, expected 0 (output follows the input after 1101 cycles, true, traced 1135) ... FAILED
   check_reset_x: tile: list_out_valid X or Z after clk edge 14 ... FAILED
   check_flat_timing: func SS hop u_tile_0->u_tile_1 list: setup slack -2497.2 ps over 130 endpoints, worst at u_tile_1/u_list/in_valid$_DFF_P_/D ... FAILED

Scan chain clocks
-----------------

``check_scan.py`` traces the CLK pin of every scan flip-flop back through clock
buffers, inverters and clock gates to a clock port. It fails a chain that holds
flip-flops of both ``clk`` and ``reg_clk``, which would miss shift hold by about
200 ps at the hop. The shift constraints cut the paths between the two clocks
and the shift simulation drives both from one source, so neither shows it. A
flip-flop whose clock reaches no port fails its chain as well.

``make -f flow/checks_bad.mk check-scan-bad-clock-mix`` ran on 24 December 2026
on release 1.1's routed databases, at commit dcd3547 with the clock check not
yet committed. It moved flip-flop 71 of top chain 25 from the register clock
leaf ``clknet_4_13_0_reg_clk`` to the nearest compute clock leaf
``clknet_leaf_14_clk_registers_west``, and in a second copy opened the CLK pin
of flip-flop 50 of the same chain. The target took 195 s and 271 s in two runs,
and each time both check runs failed the chain's clock item::

   check_scan: top chain 25 clock: mixes 2 clocks (reg_clk 141, clk 1 flip-flops), first clk flip-flop u_registers.eps2[4]$_SDFFE_PP0P_ ... FAILED
   check_scan: top chain 25 clock: u_registers.interactions[4]$_SDFFE_PP0P_/CLK is open ... FAILED

The mixed copy passed all 26 shift items. On the unedited databases chains 0
to 24 are on ``clk`` and chain 25 holds 142 flip-flops on ``reg_clk``.

Patch of release 1.2
--------------------

This entry stands for release 1.2 (commit ``d2b5d87``). Release 1.3 holds the
change in its sources, and main no longer builds the patch.

``make eco-source`` applies ``eco/release_1_2.patch`` with ``--fuzz=0``, and
CI's ``ci-eco-bench`` depends on it. In a clean clone of ``84b7592``, whose
patch is that of ``39fd5bf``, one context line of the ``top_west`` hunk was
changed, and ``make ci-eco-bench`` stopped before the bench::

   Hunk #1 FAILED at 15.
   1 out of 2 hunks FAILED -- saving rejects to file rtl/top_west.sv.rej
   make: *** [flow/eco.mk:25: build/fpa_top_eco/source/applied] Error 1

The unedited patch applied and its bench passed 16 of 16 items in 28 s.

Scan check build
----------------

``scripts/check_scan.py`` builds the tile's Verilator library and the top scan
bench in order, each with its own job count (release 1.3). With a stand-in
``c++`` that refuses to compile ``fpa_tile.o``, ``make check-scan`` from an
empty folder stopped with ``check_scan: run: build of Vfpa_tile failed (exit
2)``, 68 items passed and 1 failed, and make exited 2. The error filter was
narrowed after that run, and the narrowed filter was tried only on the saved
log of that run, not in a new run.

Good and bad input
------------------

The same checks were run on the same good input files between the two complete
runs. Every item in the table below was ``ok`` on the good input, so its failure
comes from the edit alone.

.. list-table::
   :header-rows: 1

   * - Item
     - Good input
     - Bad input
   * - Tile aspect (tile floorplan)
     - 2.00000 against 2.0
     - 2.00000 against 1.5
   * - Register-file region density (tile floorplan)
     - 48.2%
     - 90.0%
   * - Tile chain 1 (tile floorplan, scan)
     - 1136 flip-flops
     - breaks after 399 flip-flops
   * - Channel u_tile_10 to u_tile_11 (top floorplan, metrics)
     - 9.504 um
     - 13.504 um
   * - Top chain 25 (top floorplan, scan)
     - 142 flip-flops
     - 93 traced back from scan_out[25], breaks after 49 from scan_in[25]
   * - Top chain 25 clock (scan)
     - reg_clk, 142 flip-flops
     - reg_clk 141 and clk 1, or a flip-flop without clock
   * - Tile SLVT share (metrics)
     - 0.00%
     - 30.00%
   * - Register-file peak bin density (metrics)
     - 79.7%
     - 1544.0%
   * - Tile shift 2 (scan)
     - 258 bits out after 1135 cycles
     - wrong bit at cycle 1137
   * - list_out_valid of the tile (reset)
     - known
     - X or Z after edge 14
   * - east_valid of the top (reset)
     - known
     - X or Z after edge 4
   * - Hop u_tile_0 to u_tile_1, list (flat timing, SS)
     - +845.8 ps
     - -2497.2 ps

Findings
--------

No check passed a bad input. One weakness was found. ``check_tile_floorplan.py``
and ``check_top_floorplan.py`` do not report a missing database. ``odb.read_db``
throws inside OpenROAD, which aborts with exit 134 and
``basic_ios::clear: iostream error`` and prints no line that names the file or
an item. The exit code is non-zero, so the rule holds, but the failure looks
like a tool crash. ``check_tile_floorplan.py`` likewise stops with a Python
traceback (exit 1) on a missing settings file. Both scripts now test their two input files
before reading them and report a failed line that names the missing file, and
their ``-missing`` targets expect that line. The table above keeps the exit
codes of the run at commit ``59e6f67``, before that change.

The test step itself was tried on three wrong cases with a throwaway make
file. A check that passes its input, a crash without the expected line and a
command that outlives ``BAD_TIMEOUT`` each made the step fail::

   checks-bad: harness-good: FAILED, the check passed a bad input
   checks-bad: harness-crash: FAILED, exit 134 without the expected line
   checks-bad: harness-slow: FAILED, no result in 2 s

An earlier complete run failed ``scan-timeout``. The database export finished
within 1 s that time, so the time-out struck the Verilator compile instead, and
the expected line named ``openroad``. The check itself failed correctly. The
expected line now accepts the name of any tool, and the export, the compile or
the simulation can be the step that runs out of time.

``check_metrics.py`` and ``check_scan.py`` both run on placed databases. The
scan check passes every item there (10 of 10 on the tile, 60 of 60 on the top).
The metrics check fails its tile utilization item on the placed tile (52.99%
against 58% within 5 points), because that target includes the clock tree and
repair, so the bad runs grep for their own item only. On the clock-tree
databases the utilization is 56.62% and passes, but the tile's register-file
peak bin reaches 86.1% and fails. That tile database (20:32) is older than the
placed one (20:41) and comes from an earlier tile run. It was not used for the
metrics runs, where the good input must pass the item under test. The scan
check passes every item on the tile's clock-tree database as well.

Hold-repair breakdown and build comparison
------------------------------------------

``make hold-breakdown-bad`` ran on run x2's placed tile (``3_place.odb``),
which holds no hold-repair cell, and on a level name that is neither tile nor
top. Both failed as they should::

   checks-bad: hold-none: exit 1 as expected
   Error: hold_breakdown.tcl, 34 hold breakdown: LEVEL is tile or top, not chip
   checks-bad: hold-level: exit 1 as expected

``scripts/compare_builds.py`` was run on two builds of different commits (the
tops of r11a and x2) and on two empty build folders. The first exited 1 and
named the first differing line of each file, starting with the die area of the
final DEF. The second exited 2::

   compare_builds: fpa_top/6_final.def: differs at line 4: 'DIEAREA ( 0 0 ) ( 350352 426600 ) ;' against 'DIEAREA ( 0 0 ) ( 348516 421200 ) ;'
   compare_builds: nothing to compare

Not run or not covered
----------------------

* The final databases (``build/fpa_tile/6_final.odb``,
  ``build/fpa_top/6_final.odb``) and the sign-off netlists and parasitics did
  not exist yet, so no target was run on them.
* The flat timing check ran in the functional mode at SS only, on estimated
  parasitics. On these inputs the good run already fails its parasitics item
  (347 loaded nets without parasitics, first at ``clk_feed_east/Y``) and its
  skew item (266.3 ps against 100 ps), so a bad input for skew would show
  nothing and was not made. The shift mode and the FF hold run were not
  exercised.
* The unparsed-line path of ``check_flat_timing.py`` cannot be reached from its
  inputs, because the lines it parses come from its own STA session.
* Items without a bad input of their own: tile utilization, pin edges, chain
  pin heights, layer settings, tracks, layers used and supply pins (tile
  floorplan), macro counts and fixing, orientation, the SRAM column, halos,
  block pins, chain clocks and routing layers (top floorplan), top SLVT share
  and hold buffers in channels (metrics), the north edge and the chain count
  (scan), and the reset check on a netlist (``--netlist``).
* ``hold_breakdown.tcl`` has no bad input for a repair chain that reaches no
  pin or a cell whose delay is unknown.
* ``check_tile_floorplan.py`` traces the chains through SI only, so an open SE
  pin passes it. The scan shift simulation catches that case
  (``scan-tile-shift``).
