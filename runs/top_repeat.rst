Top: why two builds of one commit parted
=========================================

A clean ``make signoff`` of commit ``9acd729`` on another machine, at 6 threads,
gave the tile of release 1.0 exactly but not the top: setup at SS +84.8 ps against
+102.2 ps, hold at FF +1.5 ps against +11.7 ps, and the mean register arrival at SS
417.8 ps against 400.7 ps. This record finds the stage where the top's builds part
and the command that parts them.

Runs
----

Both runs built the top alone, at 6 threads, with the routed tile of release 1.0
copied into their build folders, so that the tile views were the same bytes:

* det-a: the checkout folder of release 1.0 itself (commit ``f96f4fd``, whose flow
  sources are those of ``9acd729``), with a new build folder;
* det-b: a clean clone of ``9acd729`` in another folder, with a new build folder.

Each stage was compared with release 1.0's by its DEF (written from the database,
header lines left out) and by its reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - det-a against release 1.0
     - det-b against release 1.0
   * - synthesis
     - same netlist apart from the ``src`` attributes, which name the checkout folder
     - same
   * - 3_3_resize, 3_place
     - same DEF
     - same DEF
   * - 4_cts
     - same reports; DEF differs in the orientation of 4 cells (``N`` against ``FN``)
     - same reports; DEF differs in the orientation of 1 cell (``hold5842``)
   * - 5_1_grt
     - parts: M2 capacity 1,643,210 against 1,643,213 tracks before routing, 116,021
       against 115,822 vias, then SS setup 39.6 against 41.8 ps after repair
     - same report and log as release 1.0

det-a was stopped at detailed routing, once it had parted. det-b was stopped there
too, since its global route already equalled release 1.0's.

Cause
-----

The clock-tree stage started from the same placed database in all three builds and
wrote the same reports, yet its databases differed in the orientation of a few cells.
The only command in the flow that flips a cell about its vertical axis is
``optimize_mirroring``, which ran at the end of the top's placement and clock-tree
stages and of the tile's placement stage, and it flipped a different few cells from
one run to the next at the same thread count. Pin access, and so the global
router's capacity and every route after it, follows the orientation of each cell.
The tree's leaves and the top's register arrivals then moved by up to 12 ps at
global route (``clk_registers_west_delay_0``: 48.0 ps in release 1.0, 59.4 ps in
det-a), and the repair and the tree report followed.

The checkout folder is not the cause: det-b, from another folder, matched release
1.0 through global route, and det-a, from release 1.0's own folder, did not.

The synthesized netlist names its checkout folder in ``src`` attributes. The
placer and later stages ignore them (the DEFs of det-a, det-b and release 1.0 at
placement are the same), so the folder does not change a layout.

Fix
---

Commit ``41cbf54`` runs no ``optimize_mirroring``, so cells keep the orientation
of their row.

Two builds of one commit
------------------------

Runs r11a and r11b built both levels of commit ``31562e4`` (whose flow is that
of ``41cbf54``) with ``make views`` at 6 threads, each from a clean clone in a
folder of its own (``agnomen-fpa`` and ``fpa-second``) with an empty build
folder, side by side on one machine. ``scripts/compare_builds.py`` then
compared every stage report and the final DEF of both levels::

   compare_builds: fpa_top/reports/5_1_grt_timing.rpt: same
   compare_builds: fpa_top/reports/6_final_timing.rpt: same
   compare_builds: 46 files compared, 0 differ or are missing

The final netlists, LEFs, SDCs and Liberty views of both levels are the same
bytes. The SPEF files differ only in their ``*DATE`` line, and the GDS files
only in the time stamps that the writer puts in, which were not compared
further. Both builds end with the top at +65.0 ps of setup at SS and +4.8 ps
of hold at SS, +6.5 ps at FF, in the flow's final report, and 1,929 hold
buffers in the top.

The release run of release 1.1 (commit ``04d8063``) and run x2 (commit
``f4c7e25``, the same flow) are a second such pair: their stage reports and
final DEFs at both levels are the same (43 files), and so is every sign-off
figure but the RTL simulation time.

Not checked: builds on another host, and at a thread count other than 6.
