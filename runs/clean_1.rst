Clean run clean-1
=================

Run clean-1 is one ``make signoff`` from a clean checkout of commit ``863051f``
with an empty ``build/`` and 6 threads. It rebuilt the tile of run t6-band and
a top on its views, with the post-route ECO stage at both levels. The checkout
was moved to commit ``4f7e3d7`` before the sign-off step, which changed only
``signoff/pending`` and two records, so that the top's cleared hold rows were
not left standing.

.. image:: images/top_clean_1.png
   :width: 260
   :alt: Routed fpa_top of run clean-1

Times
-----

The tile took 53 minutes to its views (synthesis 03:45, views 04:38), the top
31 minutes (views 05:09), and the tile's sign-off 15 minutes. ``make signoff``
stopped there, because the tile failed. The top's sign-off was then run alone
on the same layouts, and took about an hour, 57 minutes of it in ``drc``.

Tile
----

The tile is the same layout as t6-band: its ECO stage inserted the same 4 hold
buffers at the same routed slack. Sign-off failed it on two checks::

   FAIL  electrical   11 of 13 items passed, 228 s
           fail slew/func/SS: 8 pins over; worst u_pipeline/_6353_/A 0.3303 ns (at most 0.32)
   FAIL  ir           1 of 2 items passed, 486 s
           fail drop/VSS: 0.50729 % (at most 0.5), 3.55 mV at u_target/_246_ (65.691, 81.54)
   SIGNOFF FAIL fpa_tile (not signed off): 25 passed; failed: ir, electrical

The eight pins share one net in the pipeline whose routed wire gave 3% more
slew than the global-route repair, with its 30% margin, had allowed for. The
ECO stage did not run a slew repair then. It now runs when the extraction
shows slew or capacitance violations and repairs them first (commit
``a05fa39``).

The drop is at the east edge, at the height of the register file. The M5
strap pairs started at the west edge of the core, every 5.4 um, so the M1 and
M2 rails ran 4.9 um past the last pair to the east edge, against 2.7 um
between pairs. The bands along the register file moved cells towards both
sides, and the drop rose from 0.485% (t6-bal) to 0.507%. The pairs are now
centred, with at most 2.6 um of rail beyond them at each edge (commit
``a05fa39``).

Top
---

The top's own sign-off passed every check except ``levels``, which fails
because the tile's report says FAIL::

   PASS  slack        36 of 36 items passed, 41 s
   PASS  ir           2 of 2 items passed, 515 s
   PASS  drc          3 of 3 items passed, 3418 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail fpa_tile: .../signoff/fpa_tile/report.json says FAIL
   SIGNOFF FAIL fpa_top (not signed off): 28 passed; failed: levels

The scan hop that missed hold by 1.4 ps in top-final-2 now passes, and the ECO
stage found nothing to repair (``routed setup 72.4 ps, hold 11.3 ps``). The
worst hold at FF is +7.9 ps on the output ``east_data[113]``, and +11.3 ps
inside the top on the write enable of SRAM 1. Paths that touch the SRAMs use
the kit's typical-only SRAM view with a 10% derate, so their figures are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Tile
     - Top
   * - Setup at SS (ps)
     - +25.5
     - +67.8
   * - Hold at FF (ps)
     - +3.8
     - +7.9
   * - Static IR drop, VDD and VSS
     - 0.496%, **0.507%**
     - 1.357%, 1.356%
   * - Power at the sustained workload (mW)
     - 15.54
     - 198.3, of which 193.8 in the twelve tiles
   * - Clock insertion (mean) and skew (ps)
     - 238.2, 26.9
     - 428.5 to the registers at SS, port skew 22.3 at SS
   * - Clock slew at TT (ps)
     - within 60
     - 45.9
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Cells
     - 37,364 placed
     - 12,196 placed, 384,015 over both levels

Own checks
----------

``make own-checks`` ran on these layouts after the top's sign-off, and every
check passed::

   check_flat_timing: func FF hold: worst slack 3.6 ps, from u_tile_0/u_pipeline/s9_bdx[2]$_DFF_P_/QN
     to u_tile_0/u_regfile/g_entry[5].accumulator_q[0]$_SDFF_PP0_/SI ... ok
   check_flat_timing: func FF skew: 59.2 ps (at most 100) over 55977 clk flip-flops of both levels ... ok
   check_metrics: tile register-file density: peak 79.4% in the 5.4 um bin at (28.78, 80.19) ... ok
   check_metrics: top hold buffers in channels: 0 of 3212 hold-repair cells ... ok
   own-checks: every check passed

Flat setup is +59.6 ps at SS and skew 56.2 ps at SS. Every one of the 33 chain
hops and row turns meets hold by at least 39.6 ps and setup by 616.9 ps. The
SLVT share is 1.06% in the tile and 5.85% in the top. ``scripts/check_scan.py``
shifts all 4 tile chains and all 26 top chains (64 items), and
``scripts/check_reset_x.py`` finds no control output unknown after reset on the
RTL or on either final netlist. The tile's latest register, 254.1 ps against
the 250 ps budget, stays in ``signoff/pending``.
