Release 1.3
===========

Release 1.3 implements the top again from sources that hold release 1.2's
function, with ``REVISION`` at 0x0000_0103. The tile is implemented again
because its scan-input constraint changed. The top's compute-clock tree is
balanced at SS and FF together and once more on the routed layout, which
brings the spread of the top's own registers from 49.0 ps to 26.0 ps.
Release 1.3 is commit ``c8b9080``, from which ``make signoff
SIGNOFF_FLAGS=--release`` ran once in a clean checkout with an empty
``build/`` and 6 threads (run release-1.3, 2 hours 43 minutes). It gave
``SIGNOFF PASS`` for ``fpa_tile`` and ``fpa_top`` and passed every own check.
Its tile and top stage reports equal those of runs r13a and tree-h file for
file (the tree, timing and ECO reports were compared), so the figures of those
runs below are release 1.3's.

.. list-table::
   :header-rows: 1

   * - Routed top of release 1.3 (run tree-h)
     - Compute clock, delay cells' nets in yellow (run tree-h)
   * - .. image:: images/top_release_1_3.png
          :width: 220
     - .. image:: images/top_release_1_3_clock.png
          :width: 220

The fold
--------

``rtl/``, ``tb/`` and ``model/`` took the hunks of ``eco/release_1_2.patch``
at commit ``8a4882a``, and ``tests/cases/`` equals the locked bench vectors,
which ``make cases`` regenerates unchanged. Against release 1.2's patched
copies in run release-1.2 (``build/fpa_top_eco/source``), ``diff -r`` of
``rtl/`` and ``tb/`` gives only ``REVISION``::

   diff -r .../fpa_top_eco/source/rtl/top_registers.sv rtl/top_registers.sv
   30c30
   <   localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
   ---
   >   localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
   diff -r .../fpa_top_eco/source/tb/fpa_top_tb.sv tb/fpa_top_tb.sv
   29c29
   <   localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
   ---
   >   localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
   876c876
   <   // REVISION reads 1.2 and ignores writes
   ---
   >   // REVISION reads 1.3 and ignores writes

``model/`` and ``tests/cases/`` are the same as the patched copies. With the
RTL set back to 0x0000_0102 in a scratch clone, the top bench failed in run
``basic`` (``REVISION: read 00000102, expected 00000103``) and passed the
other 12 runs. The ECO, its targets, its configuration and CI's patched-top
step left main, and release 1.2 rebuilds from ``d2b5d87``.

Scan-input constraint of the tile
---------------------------------

In each tile ``scan_in[0]`` and ``scan_in[2]`` come from the top's scan ports
and ``scan_in[1]`` and ``scan_in[3]`` from the tile's own ``scan_out[0]`` and
``scan_out[2]``. The figures below are from run release-1.2 at FF.

.. list-table::
   :header-rows: 1

   * - Driver
     - Derivation
     - Minimum input delay
   * - Top scan port
     - The top's budget is 0 ps against its reference register
       (``u_west.fifo_data[0][127]``), which flat timing clocks at 270.4 ps,
       0.1 to 4.6 ps after the tiles' reference registers (265.8 to 270.3 ps)
     - 0 ps
   * - Loop-back
     - The tile's earliest scan output leaves 165.3 ps after the clock pin at
       the view's lightest load (1.44 fF), 47.9 ps after the registers' clock
       (insertion 117.4 ps), with no pin skew
     - 47.9 ps

The smaller, 0 ps, is set in both modes' SDC, against 4 ps before and the 9 ps
that ``signoff/fpa_tile.toml`` budgets. The tile's hold repair at its scan
inputs grew from 4 to 7 cells. Flat ``shift`` hold at every tile's scan input
is in the flat check of run release-1.3 below.

The top's compute-clock tree
----------------------------

Sign-off reads the spread of the top's 1,473 compute-clock registers at each
corner. In release 1.2 it was 28.5 ps at SS, 34.7 ps at TT and 49.0 ps at FF.
The tree was balanced at SS only, with LVT delay cells (``BUFx2_ASAP7_75t_L``)
in an SLVT tree. Read leaf by leaf on release 1.2's routed top with sign-off's
parasitics (SS, FF and TT in ps):

.. code-block:: text

   clkbuf_4_13__f_clk_registers_east    8 ss 388.9 ff 244.2 tt 297.1 lvt 9 slvt 8
   clkbuf_4_9__f_clk_registers_east     7 ss 388.8 ff 244.2 tt 297.1 lvt 9 slvt 8
   ...
   clkbuf_leaf_63_clk_registers_west   20 ss 397.6 ff 290.8 tt 327.6 lvt 0 slvt 10
   clkbuf_leaf_66_clk_registers_west   20 ss 399.1 ff 292.4 tt 329.1 lvt 0 slvt 10
   clkbuf_leaf_68_clk_registers_west   20 ss 399.6 ff 292.6 tt 329.4 lvt 0 slvt 10

The earliest registers at FF were the east link's, behind nine LVT delay cells
at their head. LVT cells lose a larger share of their delay from SS to FF
than the SLVT tree and its wires, whose delay does not scale at all, so the
east registers, on time at SS, came 48 ps early at FF. The latest at FF were
the west leaves that the tree stage had hung on ``clkbuf_3_1_0`` across up to
89 um of wire. Being wire, they were among the earliest at SS and got no delay
cell. The top's registers were also set to the tile registers' arrival on
placement estimates, which extraction moves by different amounts at each
level.

Four changes were tried. Each was read at SS, TT and FF before routing
(``make top-cts-corners`` reads the built tree with one corner loaded in each
session), and the routed ones with the final stage's extraction, which gives
the same figure as sign-off (32.9 ps in run r13a).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree (SS / TT / FF)
     - Routed (SS / FF)
   * - tree-a
     - far leaves on a new sibling of their branch buffer, SLVT delay cells
     - 38.1 / - / 38.3 ps, the siblings' own wires made their leaves the latest
       and took 237 delay cells; not routed
     - -
   * - tree-b, tree-b2
     - SLVT delay cells chosen at SS, both heads delayed at SS and FF together,
       east registers to the west registers
     - 18.9 / - / 20.6 ps
     - 36.0 / 25.4 ps, setup +71.8 ps, hold +4.9 ps
   * - tree-d, r13a
     - leaves delayed at SS and FF together with SLVT ``BUFx2`` or ``BUFx12``,
       east registers set 14.1/10.8 ps after the west by release 1.2's
       extraction offset
     - 36.5 / 24.7 / 18.4 ps
     - 32.9 / 24.7 ps, setup +37.1 ps, hold +5.7 ps (sign-off), flat hold
       -6.5 ps at ``west_data[125]``
   * - tree-e to tree-h, release-1.3
     - r13a's tree, then on the routed layout in the ECO stage: delay cells in
       front of the early leaves chosen on the extracted parasitics, and a
       delay on the tile tree's trunk
     - as r13a
     - 19.2 / 26.0 ps (TT 18.9 ps), setup +66.5 ps, hold +5.3 ps (sign-off of run tree-h)

Extraction moved the leaves of ``clkbuf_3_7_0``, whose wires run 60 to 120 um,
29 to 33 ps earlier than the tree stage's estimate at SS, and the other leaves
7 to 21 ps earlier (run r13a), so no balance on estimates held after routing.
The ECO stage now gives each early leaf the ``BUFx2`` cells that leave its
larger miss at SS and FF smallest on the extracted layout (78 cells in
release 1.3), and routes them with the hold repair in one incremental route.
On r13a's layout that alone read 19.0 ps at SS, 19.1 ps at TT and 26.2 ps at
FF (run tree-e), but left the top's registers 46.0 ps (SS) and 32.7 ps (FF)
after the tile registers, since extraction also finds the tile pins about
30 ps earlier against the top than estimated. Delay cells at each tile clock
pin cured that (-9.2/-1.6 ps) but dropped VSS by 1.88% beside them in the
channels (run tree-f, sign-off ``ir`` against 1.5%). The tile tree's trunk
now gets a copy of the root buffer and one ``BUFx12`` instead (run tree-h on
r13a's layout, and run release-1.3).

Sign-off's timing of run tree-h, which is r13a's layout through detailed
routing with the ECO stage of ``c8b9080``, reads the spread of the top's
registers as 19.2 ps at SS, 18.9 ps at TT and 26.0 ps at FF, under the goal of
30 ps at each. Read with sign-off's parasitics, the tile clock pins arrive
from 239.2 to 250.3 ps at SS (spread 11.1 ps) and from 176.4 to 183.0 ps at
FF, and the tile registers are due at 425.5 ps (SS) and 297.5 ps (FF), so the
top's registers (mean 409.5 and 287.5 ps) now stand 16.0 and 10.0 ps before
them, against 23.8 and 11.7 ps after them in release 1.2. The latest tile pin,
``u_tile_5``, misses the 250 ps insertion limit by 0.3 ps, because the trunk
delay was sized for the offset and the middle row already arrived latest.

The flow's own extraction reading loses the parasitics of nets that share
their name with an instance, which ``add_delay`` gives each delay cell's
output. Its tree report after the ECO stage therefore read the tile pins
about 57 ps too early in run tree-h (``clk_tile_trunk`` had no wire), and the
figures above are sign-off's.

Release 1.3 against release 1.2
-------------------------------

Release 1.2's figures are those of its ECO'd top in run release-1.2.

The figures are those of run release-1.3.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Figure
     - Release 1.2
     - Release 1.3
     - Worst path, or why it is worse
   * - Tile setup at SS
     - +49.4 ps
     - +51.7 ps
     - ``s2_leading[1]`` to ``accumulator_q[34]``, both releases
   * - Tile hold at FF
     - +7.7 ps
     - +7.6 ps
     - ``u_result/in_data[46]`` to ``in_data[11]`` (scan hop), both releases.
       0.06 ps worse, from the new scan-input repair beside it
   * - Top setup at SS
     - +104.5 ps (``rst_n`` to the reset synchronizer)
     - +66.5 ps
     - ``scan_in[1]`` to ``u_tile_0/scan_in[2]`` in ``func`` mode, which times
       the scan ports at half the period. Its input buffer (``BUFx2``) drives
       24 fF and 250 ps of repeated wire to tile 0 in this placement
   * - Top hold at FF
     - +8.0 ps
     - +5.3 ps
     - ``u_list_buffer.sram_address[11]`` to SRAM 3's ``addr_in[3]``. The
       post-route repair keeps every path at 5 ps or more on its own
       extraction, and the new tree left this one at 5.3 ps
   * - Spread of the top's registers, SS / TT / FF
     - 28.5 / 34.7 / 49.2 ps
     - 19.2 / 18.9 / 26.0 ps
     - goal 30 ps
   * - Tile clock pins at SS
     - 187.5 to 194.5 ps
     - 239.2 to 250.3 ps, spread 11.1 ps
     - the trunk delay. ``u_tile_5`` misses 250 ps by 0.3 ps
   * - Top's registers against the tile registers, SS / FF
     - +23.8 / +11.7 ps
     - -16.0 / -10.0 ps
     - sign-off parasitics, tile insertion from the tile's views
   * - Worst clock-pin slew at TT
     - 36.4 ps
     - 53.1 ps (r13a and tree-h)
     - ``u_list_buffer.sram_write[0]``. The new tree's leaves carry more
       registers behind their delay cells; the limit is 60 ps
   * - Hold-repair cells (limits 540 a tile, 717 in the top)
     - tile 540, top 717
     - tile 543, top 724
     - tile: scan inputs 4 to 7 cells, from the 0 ps minimum. Top: ports 148
       to 144, scan inputs 10 to 6, scan hops 17 to 18, internal 413 to 426,
       and one cell of the ECO stage. Both miss their limits
   * - Power at the workload
     - 182.48 mW, tile 14.22 mW
     - 183.00 mW, tile 14.23 mW
     - 80 more clock cells; limit 184.3 mW
   * - IR drop, top VSS / VDD
     - 1.294 / 1.246%
     - 1.324 / 1.250%
     - the east registers' corner (``u_east.east_data[59]``)
   * - Synthesized top
     - 6,056 cells
     - 6,010 cells, 5,631 logic cells and 1,618 registers
     - a new synthesis of the folded sources
   * - Cells over both levels
     - 384,009
     - 383,967
     -
   * - Mutants caught, all and control, top
     - 93.3% and 90%
     - 93.3% and 90% (run r13a's draw gave 90.0% and 90%)
     -
   * - Line and branch coverage, top
     - 99.9% and 99.7%
     - 99.9% and 99.7%
     -
   * - Scan chains of the top
     - 24 (``clk``, 1,475), 25 (``reg_clk``, 143), longest 2,271
     - the same
     - every chain shifts
   * - Flat timing, hold at FF / setup at SS
     - +1.5 ps (``west_data[124]``) / +49.4 ps
     - +5.2 ps (SRAM 3 ``addr_in[3]``) / +7.8 ps (``scan_in[1]`` to tile 0)
     - setup: the scan port path of the table's top setup row, timed against
       the flat mean of both levels' registers
   * - Flat skew across the hierarchy, SS / FF
     - 47.5 / 49.2 ps
     - 45.4 / 30.2 ps
     - limit 100 ps
   * - SLVT share, top / tile
     - 7.58% / 1.12%
     - 8.10% / 1.12%
     - the tree's SLVT delay cells; limit 25%
   * - Channels and hold cells in them
     - 7.560 to 9.396 um, none
     - the same
     -

The worst hold path of the ECO'd top moved by 0.04 ps in release 1.2 although
the ECO did not touch it, and its cause was not traced. Release 1.3 has a new
tree and a different worst path, so the question no longer applies.

Scan check build race
---------------------

In the clean ``make -k -j 3`` of release 1.2 the top scan bench did not link
(``undefined reference to fpa_tile_protectlib_create``). Verilator's
hierarchical makefile verilates the tile twice under ``-j`` and lets the
bench's build remake ``libfpa_tile.a`` while the tile's own build still writes
it. Under a parent make's jobserver Verilator also drops its own ``-j``, so the
parent's free slots set the overlap. Nine of twelve repeat runs compiled up to
12 tile objects twice at once, and a compiler stand-in that held one object
half-written for 60 s reproduced the link failure.
``scripts/check_scan.py`` now removes ``MAKEFLAGS``, ``MFLAGS`` and
``MAKELEVEL`` from its tools' environment, only verilates, and then builds the
tile library to the end and the bench after it, each with its own ``-j``.
From empty folders under ``make -j 3`` beside another job (a second
check-scan, ``check-reset-x-netlist``, ``check-metrics`` or a busy loop) every
run passed 94 items, and ``own-checks`` passed check-scan again in run
release-1.3 under ``make -k -j 3``.

Not checked
-----------

- Run r13a's flat check failed hold at FF (-6.5 ps at ``west_data[125]``).
  The trunk delay of the ECO stage cured it (+5.2 ps in run release-1.3).
- The flat setup margin is +7.8 ps, on a scan port's functional-mode path.
- The trunk's length (one delay cell) is a setting from run tree-g, not
  chosen in the run, because the flow's extraction reading cannot time the
  rewired trunk.
- The tile misses its hold-cell limit by 3 cells and the top by 7, and the
  latest tile pin misses 250 ps by 0.3 ps.
