=================
Integration notes
=================

The array is handed over as the hard macro ``fpa_top``, 348.516 x 421.200 um. It
contains twelve placed copies of the hard macro ``fpa_tile`` (65.34 x
130.68 um) and four ``fakeram_256x128`` SRAMs. The tree walker abuts its west
edge and result writeback abuts its east edge. The register port, both clocks,
both resets and scan use the north edge. You place ``fpa_top`` as one block.
``fpa_tile`` is handed over as well, because the top's views refer to it.

Release 1.4 hands over a new ``fpa_tile`` and ``fpa_top`` with the outlines,
pins and pin order of release 1.3. Its configuration and status crossings stay
in step through resets of either domain (see the interface document), and
``REVISION`` reads 0x0000_0104. ``scan_en`` is timed in ``shift`` mode with its
5 ns budget at both levels, so a tester can switch it between shift and capture
with the clocks running. The tile clock pins arrive from 225.5 to 233.4 ps at
SS, and the top's registers are clocked 4.2 ps (SS) and 3.0 ps (FF) after the
tile registers (flow report of the final stage, run release-1.4b). The hold of
the compute clock's port inputs was repaired counting their 0 ps minimum from
the tile registers' due arrival, as a flat timing of both levels counts it.
Release 1.4's sign-off figures are in its run records (``runs/release_1_4.rst``
and ``runs/release_1_4_layout.rst``). The figures below were not read again for
release 1.4 where those records do not list them.

Release 1.3 hands over a new ``fpa_tile`` and ``fpa_top`` with the outlines,
pins and pin order of release 1.2, and the same function and registers except
``REVISION`` (0x0000_0103). Its top's registers are clocked 16.0 ps (SS) and
10.0 ps (FF) before the tile registers, and the tile clock pins from 239.2 to
250.3 ps at SS. Release 1.3's sign-off figures are in its run record
(``runs/release_1_3.rst``). The figures below were not read again for release
1.3 where the record does not list them.

Release 1.2 hands over the same ``fpa_tile`` and an ECO'd ``fpa_top`` with
the same outline, pins and pin order. Its top adds ``STATUS`` bit 6 and the
``REVISION`` register (see the interface document), 34 cells and the
rerouting of 99 nets. Unless a row names another run, every figure here comes
from run release-1.1 (``runs/release_1_1.rst``), and the ECO'd top's figures
are in the run record of release 1.2 (``runs/release_1_2.rst``). Figures that rest on the typical-only SRAM model
or on an abstract are marked as estimates.

Hand-off views
==============

``make views`` builds both levels to their final layout and writes the views
into ``build/views/fpa_top`` and ``build/views/fpa_tile``. Every file is
written by the flow from the signed-off layout of the same run. ``make
eco-views`` writes the ECO'd top's views, with the same file names, into
``build/views/fpa_top_eco``. Use those with release 1.2. The Liberty
models are written in three sessions, each with one corner loaded, from the
functional constraints without driving cells, so that no corner borrows
another's delays and no arc contains the clock driver.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File (``fpa_top`` shown, ``fpa_tile`` alike)
     - Contents
   * - ``fpa_top.gds``
     - final layout, with the tile layouts merged. The SRAMs are empty cells,
       because the PDK's ``fakeram_256x128`` has no layout.
   * - ``fpa_top.lef``
     - abstract with signal pins on M4 and M5, routing obstructions up to M7
       and the supply pins ``VDD`` and ``VSS`` on the M9 straps
   * - ``fpa_top_ss.lib``, ``fpa_top_tt.lib``, ``fpa_top_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C). Use SS and FF for timing and TT for power.
   * - ``fpa_top.v``
     - final netlist with the scan chains stitched, instantiating ``fpa_tile``
       and ``fakeram_256x128``, without filler, tap and decap cells
   * - ``fpa_top.spef``
     - parasitics of the top's own nets. The tile nets are in
       ``fpa_tile.spef``.
   * - ``fpa_top.func.sdc``, ``fpa_top.shift.sdc``
     - constraints of the functional and the shift mode, as used for the
       final layout and sign-off

Placement and abutment
======================

Pins are on the edges named below, at the positions in the LEF. The
coordinates are the pin centres measured from the block's lower left corner.
The west link faces the south row of tiles and the east link the north row,
because the results leave the snake there.

.. list-table:: ``fpa_top`` pins
   :header-rows: 1
   :widths: 30 10 8 12 40

   * - Pins
     - Edge
     - Layer
     - Count
     - Position (um)
   * - ``west_valid``, ``west_kind``, ``west_last``, ``west_data``,
       ``west_ready``
     - west
     - M4
     - 132
     - y = 59.964 to 72.540
   * - ``east_valid``, ``east_last``, ``east_data``, ``east_credit``
     - east
     - M4
     - 131
     - y = 280.668 to 302.076
   * - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - north
     - M5
     - 81
     - x = 27.228 to 40.764
   * - ``clk``
     - north
     - M5
     - 1
     - x = 189.468
   * - ``rst_n``
     - north
     - M5
     - 1
     - x = 42.972
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - north
     - M5
     - 53
     - x = 42.780 to 332.316

The link neighbours must abut so that each link is a short wire between
flip-flops. Their link pins should face the ranges above, because the budgets
below leave no time for a route across the block.

.. list-table:: Port budgets, counted from the mean clock arrival at the port registers
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Ports
     - Clock
     - Outside, input
     - Outside, output
     - Driver and load
   * - ``west_*``
     - ``clk``
     - 530 ps
     - 530 ps
     - BUFx2, 5 fF
   * - ``east_*``
     - ``clk``
     - 470 ps
     - 470 ps
     - BUFx2, 5 fF
   * - ``reg_*``
     - ``reg_clk``
     - 2.5 ns
     - 2.5 ns
     - BUFx2, 10 fF
   * - ``scan_*`` in ``shift`` mode
     - ``clk``, ``reg_clk``
     - 5 ns
     - 5 ns
     - BUFx2, 10 fF
   * - ``rst_n``, ``reg_rst_n``
     - asynchronous
     - 50% of the period
     -
     - BUFx2

The neighbour drives each input from a flip-flop within its input budget and
captures each output with its output budget left. Every port and its protocol
is given in the Interface section of the interface document.

Inside ``fpa_top`` the tiles stand in three rows of four, 7.56 to 9.40 um
apart, and each tile's west and east chain pins abut the channel to the next
tile. The tile's own pins, for reference:

.. list-table:: ``fpa_tile`` pins
   :header-rows: 1
   :widths: 44 10 8 38

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``res_in_*``, ``res_out_*``
     - west, east
     - M4
     - y = 3.084 to 22.812
   * - ``list_in_*``, ``list_out_*``
     - west, east
     - M4
     - y = 48.444 to 67.020
   * - ``tgt_in_*``, ``tgt_out_*``
     - west, east
     - M4
     - y = 67.164 to 82.140
   * - ``clk``, ``rst_n``, ``cfg_eps2``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - north
     - M5
     - x = 5.052 to 60.348

Clocks
======

``clk`` (850 MHz) and ``reg_clk`` (200 MHz) enter at the north edge. They are
asynchronous, so declare them as asynchronous clock groups in the chip's
constraints. Every path between them inside the array passes through a
synchronized handshake.
``reg_clk`` may stop while ``clk`` runs. The array keeps its active softening
value, and after a compute reset ``west_ready`` stays low until ``reg_clk`` runs
again.

The clock insertion below runs from the block's clock pin to the registers.
Balance the chip's tree so that the neighbours' link registers see the mean
arrival at the port registers, which the Liberty models also give as the clock
latency of each arc. The skew budget of the compute domain is 100 ps across
the hierarchy.

.. list-table:: Clock insertion from the ``fpa_top`` pins (ps)
   :header-rows: 1
   :widths: 40 10 16 16 18

   * - Sinks
     - Corner
     - Minimum
     - Mean
     - Maximum
   * - ``clk`` to the tile clock pins
     - SS
     - 187.5
     - 191.1
     - 194.5
   * - ``clk`` to the tile clock pins
     - FF
     - 142.2
     - 144.0
     - 146.5
   * - ``clk`` to the top's registers
     - SS
     - 380.2
     - 395.5
     - 408.7
   * - ``clk`` to the top's registers
     - FF
     - 244.1
     - 273.2
     - 293.1
   * - ``clk`` to the SRAM clock pins (an estimate)
     - SS
     - 446.8
     - 456.9
     - 470.4
   * - ``clk`` to the SRAM clock pins (an estimate)
     - FF
     - 299.7
     - 304.2
     - 312.1
   * - ``reg_clk`` to the register block
     - SS
     - 66.9
     - 70.9
     - 74.1
   * - ``reg_clk`` to the register block
     - FF
     - 40.7
     - 45.1
     - 48.4

Inside a tile, ``clk`` reaches the registers 196.8 to 225.9 ps after the
tile's clock pin at SS (mean 213.4) and 121.7 to 139.3 ps after it at FF (mean
132.0). A tile register is therefore clocked about 384 to 420 ps after the
block's ``clk`` pin at SS, in the same range as the top's own registers. The
insertion figures come from the flow's final clock tree reports. The port
register means (395.5 ps at SS, 273.2 ps at FF for ``clk``) are the sign-off
figures.

Power
=====

The supply pins ``VDD`` and ``VSS`` are the 2 um M9 straps of the top's M8 and
M9 mesh, one strap of each rail every 6.4 um. Feed them at the chip's bump
sites only. Each rail has sites on a 100 um pitch, the two rails are offset by
50 um, and each site lands as points on the M9 straps under a 16 um pad. The
pattern is centred on the die with a VSS site on the lowest row. The feed
points that sign-off uses are written from the final layout into
``signoff/fpa_top.bumps.toml``. If the chip's bump grid falls differently on
the array, run the IR analysis again, because a VDD site on the lowest row
gives 20 VDD and 12 VSS sites and VSS then exceeds its share.

Inside, the tiles' M6 supply pins are joined from the top's M7 straps, and the
SRAMs' M4 pins from M5 straps.

.. list-table:: Power and static IR drop at the sustained workload
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Power (TT)
     - IR drop limit
     - IR drop, VDD and VSS
   * - ``fpa_tile``, alone
     - 14.2 mW
     - 0.5%
     - 0.317% and 0.308%
   * - ``fpa_top``, tiles and SRAMs included
     - 182.5 mW (an estimate)
     - 1.5%
     - 1.246% and 1.294% (an estimate)

The 2% IR drop limit of each rail is shared between the levels, 1.5% in the
top and 0.5% in the tiles, and the two levels' drops add. Any drop above the
bump sites is outside this budget. The top's figures count each tile at the
power of its own workload run (14.22 mW) and each SRAM at what its Liberty
view and an allowance of 1.5 mW give, so the SRAM share is an estimate.

Resets
======

The compute reset ``rst_n`` and the register reset ``reg_rst_n`` are
asynchronous active-low inputs. The array synchronizes each one in its own
domain, so you can assert and release them at any time. At power-up, hold both
low together for at least 4 ``reg_clk`` cycles. A low pulse of two periods of
the domain's clock always resets that domain.

``rst_n`` must be one net shared by the array and both link neighbours,
because a compute reset drops the groups in flight and restarts the credit
count on both sides at once. After ``rst_n`` rises, the array's compute
flip-flops leave reset at the fourth rising edge of ``clk`` and the tiles' at
the fifth. The east neighbour must grant its first credit no earlier than
cycle 8 and must never hold more than 255 credits. The west neighbour waits
for ``west_ready``, which stays low until the softening value has crossed from
the register domain. That needs ``reg_clk`` running and ``reg_rst_n`` high.

After ``reg_rst_n`` rises, a register request can be raised in the first
``reg_clk`` cycle, and it is answered once the register domain is out of
reset. A reset of one domain alone leaves the other running, as the Resets
section of the specification describes. The registers, their reset values and
the order of accesses are in the Register map section of the interface
document.

Scan
====

In ``shift`` mode both clocks run at 100 MHz, and the scan ports, ``scan_en``
among them, have 5 ns on each side. ``scan_en`` is high while shifting and can
change with the clocks running. ``scan_en`` also drives the test enable of
every clock gate, so tie it low in functional mode. ASAP7's scan flip-flop has
only an inverted output, so the data inverts along each chain.

.. list-table:: Scan chains of ``fpa_top``
   :header-rows: 1
   :widths: 20 14 18 48

   * - Chain
     - Clock
     - Flip-flops
     - Contents
   * - 2k + c (k = 0 to 11, c = 0, 1)
     - ``clk``
     - 2,271
     - tile k's chains 2c and 2c + 1, each of 1,135 or 1,136 flip-flops
   * - 24
     - ``clk``
     - 1,477
     - the top's own compute flip-flops
   * - 25
     - ``reg_clk``
     - 146
     - the register block's flip-flops

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The stitched order is in
the netlist. Every chain was shifted end to end on both final netlists
(``scripts/check_scan.py``).

Sign-off status
===============

Both levels of release 1.4 (commit ``287c03b``) are signed off: one clean
``make signoff SIGNOFF_FLAGS=--release`` of that commit (run release-1.4b) gave
``SIGNOFF PASS`` for ``fpa_tile`` and ``fpa_top``, and every own check passed,
the flat timing check across the hierarchy among them (hold +0.8 ps at FF).
The README lists the known limits of the release.
