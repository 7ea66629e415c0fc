Release 1.4
===========

Release 1.4 mends three faults in the top's configuration and status
crossings around resets, and times ``scan_en`` in ``shift`` mode at both
levels with its 5 ns budget. Both levels are implemented again, the tile
because its ``shift`` constraints and flow changed and the top because its RTL
changed. The sign-off bench again runs ``mass_flag``, ``mass_flag_compute`` and
``mass_flag_register``. ``REVISION`` reads 0x0000_0104.

This record covers run release-1.4 of commit ``cb14f38``. Its flat timing miss is mended in the top's post-route passes, and release 1.4 is commit ``287c03b``, signed off by run release-1.4b (``runs/release_1_4_layout.rst``). The ``make signoff SIGNOFF_FLAGS=--release``
(run release-1.4, 6 threads, 3 hours 16 minutes in all) started in a clean checkout of
``37697fc`` with an empty ``build/``. Before the top's sign-off began, the
checkout was moved to ``cb14f38``, which adds only the reset pins' ``shift``-mode
entries in ``signoff/fpa_top.toml`` (see ``scan_en`` in ``shift`` mode) and
documents, so no input of the flow changed. The run gave ``SIGNOFF PASS`` for
``fpa_tile`` and ``fpa_top``. The own checks in the same run passed except the flat timing check, which fails hold by 3.8 ps at FF in both modes, so ``make`` exited with an error (see Top clock tree). A clean run of ``cb14f38`` alone was
not made. Before it,
the tile was implemented and signed off in run dev14 (``SIGNOFF PASS
fpa_tile``), and the top's layout and post-route passes were read in runs
dev14, leaves-b and leaves-2 with sign-off's checks of timing, power, clocks
and goals (``signoff run --only``). The flow repeats exactly at a fixed thread
count. The release's top reports of the tree, timing and post-route stages
and its final netlist equal leaves-2's file for file, and its tile sign-off
figures equal dev14's, so the figures of those runs are the release's.

.. list-table::
   :header-rows: 1

   * - Routed top of release 1.4 (run leaves-2)
     - Compute clock, delay cells' nets in yellow (run leaves-2)
   * - .. image:: images/top_release_1_4.png
          :width: 220
     - .. image:: images/top_release_1_4_clock.png
          :width: 220

Crossing faults
---------------

Three faults lost or corrupted data in the crossings around a reset. Each was
shown on the RTL of release 1.3 (commit ``ed54e68``) by a test that passes on
release 1.4's RTL. The bench runs below are those of the committed top bench
with ``REVISION`` set back to 0x0000_0103 and release 1.3's ``rtl/`` in a
scratch checkout (run old-rtl), against run topfunc-1 on release 1.4's RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - Release 1.3's RTL (run old-rtl)
     - Release 1.4's RTL (run topfunc-1)
   * - ``config``: 34 compute resets with ``EPS2`` written during each
     - 31 of 34 first groups used the value from before the reset (potential
       ``bd000000`` for ``bc800000``)
     - 0 of 34
   * - ``compute_reset``: 300 short compute resets, orphan with a NaN mass as
       the first record
     - 4 of 300 events lost (``STATUS`` 0x04 for 0x44)
     - 0 of 300
   * - ``mass_flag_compute``: 300 more, every second with ``LAST_ON_TARGET``
     - 3 of 300 lost (``STATUS`` 0x00 for 0x44)
     - 0 of 300
   * - crossing bench, 1,474 placements of compute resets of 2.5 ns and
       register pulses of 4 and 7 ns, delayed crossing wires
     - 963 violations: 662 snapshot changes before the copy, 36 copies with
       another take's values, 265 copies less than 1,176 ps after a change
     - 0 violations in 6,122 copies and 1,837 configuration takes

``EPS2`` during a compute reset
   While the register side saw "configuration needed", it started a crossing
   as soon as none was in flight, so early in the reset it sent the old value
   and held the request. A write during the reset only set the pending flag
   behind it, and after the reset the compute side took the old value and
   cleared the level on that take. The compute side now takes a request only
   once it has seen it low after its reset, and acknowledges one that is
   already high without a take. The register side sends with each value
   whether it saw the level, and only such a crossing clears it. No crossing
   starts in the cycle of a write, so a request that rises in the last clock
   cycles of the reset, before the compute side has seen it, still carries
   every write acknowledged before the reset ended.

Status event on the first records after a compute reset
   The register side cleared its copies in every cycle in which it saw the
   synchronized level, which lasts 2 or 3 ``reg_clk`` cycles after
   ``west_ready`` rises. A snapshot taken in that window carried a new event
   into copies that the clear then won over. While the register side sees the
   level it now completes a request in flight without copying and raises no
   new one, so every snapshot taken after the level falls is copied.

Snapshot during a reset
   The compute reset held the acknowledge at 0, so with the request high the
   snapshot reloaded in every cycle of the reset, and after the reset the
   compute side could answer a request level twice. A short register reset
   let the register side raise a request while the old acknowledge was still
   in its synchronizer. The status take now needs the request seen low after
   a reset and never happens in reset, the acknowledge rises only with a
   take, and after a register reset no request rises for three ``reg_clk``
   cycles.

The register side always sees "configuration needed" now, however short the
compute reset, because the level clears only on a crossing that the register
side started while it saw it. The interface no longer says that sticky bits
set before a short compute reset can remain.

``scan_en`` in ``shift`` mode
-----------------------------

Both levels' ``shift`` constraints held ``scan_en`` at 1 by case analysis, and
the flows dropped its setup, so nothing timed the enable although a tester
switches it between shift and capture with the clocks running. The case
analysis is gone from both ``shift`` SDCs. The top keeps 5 ns outside its port
and 2 ns for its tree to the tiles, and the tile gets an input delay of 7 ns
with a minimum of 0 ps, as its port-fed scan inputs have. The flows lift the
case for repair at both levels and bound the setup with a maximum delay from
the port, and the tile's timing views are written with the enable free, so
that the top sees its checks at the tile pins (hold 52.1 ps at the tile's FF
view).

.. list-table:: ``scan_en`` endpoints in ``shift`` mode (sign-off)
   :header-rows: 1
   :widths: 16 16 34 34

   * - Level
     - Endpoints
     - Worst setup
     - Worst hold
   * - tile (run dev14)
     - 4,555
     - +1,465.0 ps at SS (``u_result/in_data[4]``)
     - +40.5 ps at FF (``u_pipeline/s4_sum_xy[1]``)
   * - top (run leaves-2)
     - 1,639, the 12 tile pins among them
     - +2,833.4 ps at SS (``u_west.pin_data[37]``)
     - +37.5 ps at TT (``u_east.east_data[127]``)

With the enable free in ``shift`` mode, the reset synchronizers' data inputs
are live in that mode too. The full sign-off of leaves-2's layout (run
top-dev-full) passed every check but ``crossings``, which found ``rst_n`` and
``reg_rst_n`` unlisted in ``shift`` mode. Their entries in the top's sign-off
configuration now name both modes, and ``crossings`` passes on that layout.

The tile's timed endpoints rose from 18,942 to 23,497 and the top's from
17,162 to 18,821, and ``runs/signoff.csv`` records them. The tile's flow added
one hold cell for the enable (544 against 543).

Top clock tree
--------------

The new top synthesizes to 6,107 cells (6,010 in release 1.3), so its
placement and tree differ from release 1.3's. Before the post-route pass, the
west registers' leaves arrived 381.5 to 418.8 ps at SS and the east leaves 423
to 425 ps, while at FF both spread over 270 to 304 ps. Many west leaves were
30 to 38 ps early at SS but only 8 to 11 ps at FF.

.. list-table:: Spread of the top's 1,477 compute-clock registers
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - SS
     - TT
     - FF
   * - dev14, one pass of SLVT leaf delays (sign-off)
     - 39.6 ps
     - 21.7 ps
     - 16.5 ps
   * - leaves-b, one pass mixing SLVT and LVT cells (flow)
     - 42.2 ps
     - not read
     - 16.2 ps
   * - leaves-2, a second SLVT pass on dev14 (sign-off)
     - 26.2 ps
     - 14.6 ps
     - 17.4 ps

In dev14 a leaf that took a delay cell often ended no later than before,
because the ECO reroutes each net whose pins changed, and the new route of a
leaf's parent net moved it and its siblings by 3 to 13 ps at FF and up to
18 ps at SS. The LVT cells of leaves-b add 19.2 and 10.7 ps at SS and FF
against the SLVT cells' 15.8 and 9.4, too close a ratio to follow leaves whose
miss at SS is three to four times that at FF, and the predicted 27.1 ps came
out as 42.2 ps, so that change was dropped. The second pass (stage
``5_4_leaves``) measures the routed first pass and adds 93 cells to the
leaves still early, and it touches 192 nets against 729. Its detailed route
stopped with ``DRT-1231`` on ``u_west.pin_data[96]/SE``, a pin of an untouched
scan-enable net. The route now removes that net's wires on this error and
routes again, and it ended with 61 router
violations (end-of-line keep-outs on M2 and M4), which sign-off's ``routing``
check counts as 0.

The post-route delays move the west registers 15 to 30 ps later, so paths
from the west pin registers into the west link's FIFO, and the east data, need
more hold repair. The first pass added 284 hold cells and the second 14, 1,046
in all against 724 in release 1.3 and the job limit of 717. By endpoint class
(``scripts/hold_breakdown.tcl``) the top has 143 at ports, 129 at SRAM pins, 4
at scan inputs, 37 on scan hops and 733 on internal paths (427 in release 1.3).

The later west pin registers also cost flat hold. ``scripts/check_flat_timing.py``
reads -3.8 ps at FF in both modes from the port ``west_kind`` to
``u_west.pin_kind``, because it counts the port's 0 ps minimum from the mean
arrival of both levels' registers, and the check fails. Sign-off's hold at the
top, which counts from the top's own registers, passes at +2.0 ps.

Bench runs
----------

``designs/fpa_top.json`` lists twelve runs again, the limit of the sign-off
bench. With release 1.2's read mask taken out of ``STATUS`` in a scratch copy,
``mass_flag_compute`` fails, so the behaviour that release 1.2 changed is
checked in every sign-off of the top. The new sequences of ``config``,
``compute_reset``, ``mass_flag_compute`` and ``reg_reset`` run after the cases,
and the twelve runs take 5.0 s of simulation (2.4 s before). The bench cannot
look inside the design, and with zero delays the status handshake's faults
do not show at the ports (``reg_reset`` passes on release 1.3's RTL), so the
crossing bench checks them.

Release 1.4 against release 1.3
-------------------------------

Release 1.3's figures are those of run release-1.3. Release 1.4's are those of
the run named in each row.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Figure
     - Release 1.3
     - Release 1.4
     - Worst path, or why it moved
   * - Tile setup at SS
     - +51.7 ps
     - +55.3 ps (dev14)
     -
   * - Tile hold at FF
     - +7.6 ps
     - +7.1 ps (dev14)
     -
   * - Top setup at SS
     - +66.5 ps (``scan_in[1]`` to tile 0, ``func``)
     - +63.5 ps (leaves-2)
     - ``rst_n`` to its synchronizer
   * - Top hold at FF
     - +5.3 ps
     - +2.0 ps (leaves-2)
     - ``u_list_buffer.read_select[3]`` to ``read_select_late[3]``, whose
       capture leaf took a delay cell in the second pass
   * - Spread of the top's registers, SS / TT / FF
     - 19.2 / 18.9 / 26.0 ps
     - 26.2 / 14.6 / 17.4 ps (leaves-2)
     - goal 30 ps
   * - Worst clock-pin slew at TT, top
     - 53.1 ps
     - 46.6 ps (leaves-2)
     - limit 60 ps
   * - Power at the workload
     - 183.00 mW, tile 14.23 mW
     - 183.74 mW (leaves-2), tile 14.22 mW (dev14)
     - 322 more hold and delay cells; limit 184.3 mW
   * - Hold-repair cells (limits 540 a tile, 717 in the top)
     - tile 543, top 724
     - tile 544 (dev14), top 1,046 (leaves-2)
     - tile: one for ``scan_en``. Top: the post-route leaf delays
   * - Synthesized top
     - 6,010 cells
     - 6,107 cells, 5,724 logic cells and 1,623 registers
     - the new crossing logic
   * - Mutants caught, all and control, top
     - 93.3% and 90%
     - 93.3% and 85% (top-dev-full)
     - the draw changed with the RTL; limits 85% and 70%
   * - Line and branch coverage, top
     - 99.9% and 99.7%
     - 99.9% and 99.7% (top-dev-full)
     -
   * - Flat timing, hold at FF / setup at SS
     - +5.2 ps / +7.8 ps
     - -3.8 ps (``west_kind`` to ``u_west.pin_kind``, failed) / +25.9 ps
       (``scan_in[1]`` to tile 0) (own checks on leaves-2)
     - the later west pin registers
   * - Flat skew across the hierarchy, SS / FF
     - 45.4 / 30.2 ps
     - 46.3 / 27.9 ps (own checks on leaves-2)
     - limit 100 ps
   * - Top clock pins of the tiles at SS
     - 239.2 to 250.3 ps, spread 11.1 ps
     - 227.0 to 233.4 ps, spread 6.3 ps (flow report of leaves-2)
     - limits 250 and 15 ps
   * - SLVT share, top / tile
     - 8.10% / 1.12%
     - 10.61% / 1.12% (own checks on leaves-2)
     - the second pass's SLVT delay cells; limit 25%
   * - IR drop, top VSS / VDD
     - 1.324 / 1.250%
     - 1.40 / 1.25% (top-dev-full)
     - limit 1.5%
   * - Scan chains of the top
     - 24 (``clk``, 1,475), 25 (``reg_clk``, 143), longest 2,271
     - 24 (``clk``, 1,477), 25 (``reg_clk``, 146), longest 2,271
     - every chain shifts (own checks on leaves-2)


Not checked
-----------

- The run of release 1.3's RTL and the read-mask probe were made in a scratch
  checkout with the committed bench (runs old-rtl and no-mask). Nothing of
  them is committed but the record.
- A write acknowledged in the last ``reg_clk`` cycle before the compute domain
  is out of reset is covered by the rule that no crossing starts in a write's
  cycle. No test places a write in that window on purpose.
- Release 1.3's RTL fails ``compute_reset`` and ``mass_flag_compute`` in 4 and
  3 of 300 resets, so the tests depend on their seeds.
- The leaf delays' prediction is not reliable on this layout (leaves-b), and
  the second pass is judged only by its result.
- The flow's router left 61 end-of-line keep-out violations in the second
  pass. Sign-off's ``routing`` counts none, and its ``drc`` and ``lvs`` of
  that layout pass (run top-dev-full).

