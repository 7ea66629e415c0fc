Clean run clean-2
=================

Run clean-2 is one ``make signoff`` from a clean checkout of commit
``a05fa39`` with an empty ``build/`` and 6 threads. It gave ``SIGNOFF PASS`` at
both levels, every own check passed, and ``make signoff`` exited with 0. It differs from clean-1 in
the tile's power grid, whose M5 strap pairs are centred across the core, and
in the ECO stage, which now also repairs slew and capacitance.

.. image:: images/tile_clean_2.png
   :width: 300
   :alt: Routed fpa_tile of run clean-2

Tile
----

While ``make signoff`` built the top, the tile's sign-off was run alone on the
finished tile (``signoff run signoff/fpa_tile.toml -j 6 --out
build/signoff/early-tile``), and it passed. The sign-off within ``make
signoff`` passed again on the same layout::

   PASS  ir           2 of 2 items passed
           drop/VSS 0.31171 % (at most 0.5), 2.18 mV at hold5226 (1.323, 10.26)
           drop/VDD 0.339 % (at most 0.5), 2.37 mV at u_target/_414_ (1.269, 72.09)
   PASS  electrical   13 of 13 items passed
           slew/func/SS 0 pins over; worst u_regfile/_8060_/B 0.2716 ns (at most 0.32)
   SIGNOFF PASS fpa_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

With the strap pairs centred, the worst drop moved from the east edge to the
west edge and fell by a third. The routed layout had no slew violation, so the
ECO stage ran for hold alone and inserted 3 buffers::

   eco: routed setup 26.1 ps, hold 3.8 ps, hold margin 5.0 ps, 0 slew and capacitance violations
   eco: 3 hold buffers inserted
   eco: 0 routing violations left

.. list-table::
   :header-rows: 1

   * - Figure (tile sign-off)
     - clean-1
     - clean-2
   * - Setup at SS, hold at FF (ps)
     - +25.5, +3.8
     - +28.2, +5.3
   * - Static IR drop, VDD and VSS
     - 0.496%, 0.507%
     - 0.339%, 0.312%
   * - Worst slew at SS (ps)
     - 330.3
     - 271.6
   * - Power at the sustained workload (mW)
     - 15.54
     - 15.52
   * - Mean insertion and skew at SS (ps)
     - 238.2, 26.9
     - 238.7, 25.2
   * - Latest register at SS, flow extraction (ps)
     - 254.1
     - 253.3
   * - Hold buffers in the final layout
     - 3,364
     - 3,376
   * - Router violations by iteration
     - 10,070, 1,272, 721, 15, 0
     - 10,405, 1,321, 776, 42, 11, 11, 0
   * - Cell area and utilization
     - 4,864.9 um2, 57.48%
     - 4,866.1 um2, 57.49%

Top
---

The top's ECO stage found nothing to repair (``routed setup 79.8 ps, hold
13.1 ps``), and the top had 3,201 hold buffers after global route. Its sign-off
passed every check, ``levels`` included, which reads the tile's report of the
same run::

   PASS  slack        36 of 36 items passed
           output_hold/func/FF 0.008849 ns (at least 0), u_east.east_data[47]$_DFF_P_/QN to east_data[47]
           hold/func/FF 0.013093 ns (at least 0), u_list_buffer.sram_enable[0]$_SDFF_PP0_/QN to u_list_buffer.u_sram_0.u_ram/ce_in
   PASS  ir           2 of 2 items passed
           drop/VSS 1.3553 % (at most 1.5), 9.49 mV at clkbuf_4_8__f_clk_registers_east (342.036, 302.94)
   PASS  drc          3 of 3 items passed, 2846 s
   PASS  levels       fpa_tile: .../signoff/fpa_tile/report.json says PASS
   SIGNOFF PASS fpa_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The worst hold inside the top is on an SRAM enable, and paths that touch the
SRAMs use the kit's typical-only SRAM view with a 10% derate, so that figure is
an estimate.

.. image:: images/top_clean_2.png
   :width: 260
   :alt: Routed fpa_top of run clean-2

.. list-table::
   :header-rows: 1

   * - Figure (top sign-off)
     - clean-1
     - clean-2
   * - Setup at SS (ps)
     - +67.8
     - +72.9
   * - Hold at FF, at a port and inside (ps)
     - +7.9, +11.3
     - +8.8, +13.1
   * - Static IR drop, VDD and VSS
     - 1.357%, 1.356%
     - 1.356%, 1.355%
   * - Power at the sustained workload (mW)
     - 198.3, 193.8 in the tiles
     - 198.1, 193.6 in the tiles
   * - Clock slew at TT, port skew at SS (ps)
     - 45.9, 22.3
     - 48.6, 21.1
   * - Tile pin arrival at SS, and spread (ps, flow report)
     - 189.7 to 195.9, 6.3
     - 187.0 to 196.1, 9.1
   * - Cells over both levels
     - 384,015
     - 384,015

Times
-----

Synthesis of the tile started at 05:31. The tile's views were done at 06:33,
the top's at 07:10, the tile's sign-off at 07:20 and the top's at 08:08, of
which 47 minutes were ``drc``. The own checks took about 20 minutes more.

Own checks
----------

``make own-checks`` ran inside ``make signoff`` on the sign-off netlists and
parasitics of both levels::

   check_flat_timing: func SS setup: worst slack 47.3 ps ... ok
   check_flat_timing: func FF hold: worst slack 4.0 ps, from u_tile_0/u_pipeline/s9_bdx[10]$_DFF_P_/QN
     to u_tile_0/u_list/dwell_data[123]$_DFFE_PP_/SI ... ok
   check_flat_timing: func SS skew: 57.6 ps (at most 100) ... ok
   check_flat_timing: func FF skew: 55.2 ps (at most 100) ... ok
   check_metrics: tile register-file density: peak 79.5% in the 5.4 um bin at (28.78, 80.19) ... ok
   check_metrics: top hold buffers in channels: 0 of 3201 hold-repair cells ... ok
   own-checks: every check passed

Every one of the 33 chain hops and row turns meets hold by at least 37.0 ps and
setup by 622.8 ps. The SLVT share is 1.06% in the tile and 5.85% in the top.
``scripts/check_scan.py`` shifts all 4 tile chains and all 26 top chains, and
``scripts/check_reset_x.py`` finds no control output unknown after reset on the
RTL or on either final netlist. The tile's latest register (253.3 ps against
250 ps) is not measured by a script and stays in ``signoff/pending``.

Before and after
----------------

Against the layouts that the previous sign-off used (t6-bal and top-final-2):

.. list-table::
   :header-rows: 1

   * - Figure
     - t6-bal, top-final-2
     - clean-2
   * - Tile hold buffers, cell area, power
     - 3,244, 4,837 um2, 15.38 mW
     - 3,376, 4,866 um2, 15.52 mW
   * - Tile register-file peak density
     - 83.8%
     - 79.5%
   * - Tile IR drop, setup, hold
     - 0.485%, +21.6 ps, +5.0 ps
     - 0.339%, +28.2 ps, +5.3 ps
   * - Top hold buffers, own cell area, power
     - 3,414, 1,838.7 um2, 196.4 mW
     - 3,201, 1,817.3 um2, 198.1 mW
   * - Top hold at FF, IR drop
     - -1.4 ps, 1.35%
     - +8.8 ps, 1.356%
