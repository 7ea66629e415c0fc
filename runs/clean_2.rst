Clean run clean-2
=================

Run clean-2 is one ``make signoff`` from a clean checkout of commit
``a05fa39`` with an empty ``build/`` and 6 threads. It differs from clean-1 in
the tile's power grid, whose M5 strap pairs are centred across the core, and
in the ECO stage, which now also repairs slew and capacitance.

.. image:: images/tile_clean_2.png
   :width: 300
   :alt: Routed fpa_tile of run clean-2

Tile
----

While ``make signoff`` built the top, the tile's sign-off was run alone on the
finished tile (``signoff run signoff/fpa_tile.toml -j 6 --out
build/signoff/early-tile``), and it passed::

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
13.1 ps``), and the top had 3,201 hold buffers after global route. The top's
sign-off in ``make signoff`` had not finished when this record was written.
