Top: first pass from synthesis to GDS
=====================================

This run (top-route) takes ``fpa_top`` from its netlist (tiles as black boxes)
through the snake floorplan, the power grid to M9, scan of the top's own
flip-flops, the clock trees, routing to M7, fill, GDS and views. The tiles are
the views of tile run t6-route (pipeline depth 13, 69.93 x 139.86 um). The die
is 367.362 x 451.980 um, with channels of 9.558 um between columns and 9.180 um
between rows.

Clock trees
-----------

The stock tree builder put the SRAM clock gates on the tiles' macro tree and
reached the tile pins at 382 to 513 ps, a spread of 130 ps, after which hold
repair ran out of buffers (RSZ-0060). The tile pins now get a tree built by
script (row buffers, pair buffers and matching buffers, SLVT, sized at SS and
then locked). The tree builder makes only the three register trees (west, east
and ``reg_clk``), and a chain of delay cells sets them at the tile pins' mean
arrival plus the tile's insertion from its Liberty. The SRAM clock pins are
disconnected before the tree and hung back on their gates afterwards, and the
gates are ``ICGx4``, since ``ICGx1`` left the SRAMs 170 ps after the registers.

.. list-table::
   :header-rows: 1

   * - Arrival, extracted (ps)
     - SS
     - FF
   * - Tile clock pins
     - 196 to 216 (spread 20.6, target 15)
     - 154 to 161
   * - Top registers, mean against due
     - 433 against 374
     - 287 against 269
   * - SRAM clock pins
     - 494 to 529
     - 321 to 347

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup / hold (ps)
     - FF setup / hold (ps)
     - Notes
   * - Clock tree
     - +29.0 / +12.4
     - +229.1 / +7.9
     - 2,243 hold buffers
   * - Global route
     - +0.4 / +9.0
     - +211.3 / +1.9
     - no overflow
   * - Final, extracted
     - +26.6 / +15.0
     - +225.5 / -14.1
     - 0 router violations (3,387 to 0 in seven passes, 63 minutes); 2,541 hold buffers, none in the channels

The FF hold miss is on the 128 ``east_data`` output registers, whose tree sits
early against the west tree. Own IR estimate (``flow/top/6_ir.tcl``) with the
bump feed points and twelve tiles at 69.4 mW each (the tile's clock-tree
database at TT with an input activity of 0.2): 5.14% on VDD and 7.76% on VSS
after widening M8 and M9 to 2 um at a 6.4 um pitch, against the top's share of
1.5%. Sizing the grid alone does not reach it at about 5 W/mm2 with bumps
100 um apart on each rail, so this is open at plan level.

The sign-off run of this layout was stopped before it finished. Not checked in
this run: the tile views of the current RTL, flat timing on the final top, and
power with the workload.

.. image:: images/top_first_route.png
   :width: 300
   :alt: Routed top of run top-route

Sign-off run top-signoff-1
--------------------------

A whole ``signoff run`` of this layout (top-signoff-1, configuration of
commit b3fb7b9 with the bump feed points and 69.4 mW for each tile) passed
lock, size, design, bench, coverage, mutants, equiv, rtl, placement, grid,
routing, lvs, corners, parasitics, power, constrained, exceptions and sdc. It
failed::

   FAIL  structure    unread_input: reg_addr[0], reg_addr[1], reg_wdata[16] and 15 more
   FAIL  electrical   slew/func/SS: wire1270/A 0.5038 ns (at most 0.32)
   FAIL  slack        output_hold/func/FF: -0.012154 ns, u_east.east_data[20] to east_data[20]
   FAIL  clocks       port_skew/func/SS/clk: 0.067971 ns (at most 0.0588); slew/func/TT: 164.34 ps
   FAIL  crossings    unlisted/func: 88 crossings with no [[crossing]] entry
   FAIL  gatesim      tile_pipeline.sv:435: read_b_after_write fired at the first clock edge
   FAIL  ir           drop/VSS: 5.6024 % (at most 1.5); drop/VDD: 5.0384 %

The drc check passed later in the same run (the deck ran on 341 of 1,702
windows), and levels failed because the tile's own run does not pass.

The register-port bits and the crossings are by design and now have their
entries; the assertion is armed by reset since. A run of structure,
crossings and gatesim alone on the same layout (top-fix) then passed all
three: 7 of 7, 8 of 8 and 18 of 18 items. The clock-tree items, the
east-link hold and the IR drop are physical work for the next pass, and each
stands in ``signoff/pending``.
