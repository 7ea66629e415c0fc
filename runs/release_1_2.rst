Release 1.2
===========

Release 1.2 adds ``STATUS`` bit 6 (``NONFINITE_MASS``) and the ``REVISION``
register at 0x014 to the top, as an ECO on release 1.1's routed top. The tile,
the ports, the pins, the results and the throughput are those of release 1.1.
The RTL, model, testbench and bench-vector changes are the patch
``eco/release_1_2.patch``, and the ECO is the stage ``eco/release_1_2.tcl``,
which ``make`` runs on the top's final database as the frozen flow rebuilds it.

.. list-table::
   :header-rows: 1

   * - ECO'd top, new cells and their nets highlighted
     - West link end
     - Status and register block
   * - .. image:: images/top_release_1_2_eco.png
          :width: 180
     - .. image:: images/top_release_1_2_west.png
          :width: 120
     - .. image:: images/top_release_1_2_registers.png
          :width: 120

The patch
---------

The event is detected in ``top_west`` from the pin registers, where the record
is accepted, and joins bits 2 to 5 through the status snapshot. Three
flip-flops are new (``u_status.events[4]``, ``u_status.snapshot_events[4]`` on
``clk`` and ``u_registers.sticky[4]`` on ``reg_clk``), and ``REVISION`` is a
constant on the read multiplexer.

The new bench run ``mass_flag_compute`` found that releases 1.0 and 1.1 can
return ``COMPUTE_RESET`` = 1 with the old bits 2 to 5 in the one ``reg_clk``
cycle before the sticky copies are cleared, against the interface's rule that
they read 0 while ``COMPUTE_RESET`` reads 1. The patch masks bits 2 to 6 with
the synchronized compute reset on the read multiplexer. A first version of the
run ``mass_flag_register`` sent its flagged entry in cycle 1 after
``reg_rst_n`` rose, which the specification counts as inside the register
domain's reset, and lost it in 13 of 14 seeds. The run now sends it in cycle
4, the first cycle after the reset, and the interface now says when a reset
ends and that an event inside it may be lost from bits 2 to 6.

In run release-1.2 the patched RTL synthesizes with the top's committed
settings to 6,056 standard cells (sign-off's ``synth_cells``, read from
``build/fpa_top_eco/1_synth.v``), the same count as release 1.1 but not the
same cells: 5,673 logic cells and 1,618 registers against 5,679 and 1,615. An
earlier version of this record gave 6,035, which no run of the release
reproduces. Only the three new flip-flops differ in the register list.

The ECO stage
-------------

The stage reads the top's ``6_final.odb``, starts an incremental global route
and adds the logic cell by cell. Bits 3 of the events, snapshot and sticky
registers give the reset, take, capture and write nets, so bit 4 repeats their
gates with the new event or write data bit 6. The event is an OR tree of the
inverted pin registers (the exponent bits, valid, ready and kind) with a
repeater halfway on its 270 um to the status registers. The read terms of
``REVISION`` and of bit 6 are ORed into the next state of ``reg_rdata`` bits
1, 8 and 6, and bits 2 to 5 are ANDed with the compute-reset mask. Each new
cell takes the nearest run of adjacent fill and decap cells that is wide
enough, so only those are removed, and detailed placement then runs with every
start cell locked. Each new flip-flop joins the chain and the clock leaf of
the nearest flip-flop of its own clock. The stage then fills again, removes the
wires of every net that touches a new cell or lost a pin, ends the incremental
global route, routes, writes the database, DEF and netlist, and only then
extracts and times. It stops on any routing, slew or capacitance violation.

Run eco-c (the last of three, 6 threads, 23 minutes) printed:

.. code-block:: text

   eco: u_status.events\[4\]$_SDFF_PP0_ on clk, chain u_status.events\[3\]$_SDFF_PP0_ -> u_status.events\[4\]$_SDFF_PP0_ -> u_status.snapshot_events\[3\]$_DFFE_PP_, leaf clknet_leaf_15_clk_registers_west
   eco: u_status.snapshot_events\[4\]$_DFFE_PP_ on clk, chain u_status.snapshot_events\[3\]$_DFFE_PP_ -> u_status.snapshot_events\[4\]$_DFFE_PP_ -> u_config.config_needed$_SDFFE_PP1P_, leaf clknet_leaf_15_clk_registers_west
   eco: u_registers.sticky\[4\]$_SDFF_PP0_ on reg_clk, chain u_registers.sticky\[3\]$_SDFF_PP0_ -> u_registers.sticky\[4\]$_SDFF_PP0_ -> u_registers.sticky\[2\]$_SDFF_PP0_, leaf clknet_4_10_0_reg_clk
   eco: 34 cells added
   eco: 40 fill and decap cells removed
   max displacement            0.0 u
   [INFO DPL-0001] Placed 47 filler instances.
   supplies: every cell is connected
   eco: start cells moved 0, resized 0
   eco: wires of 48 of 82 touched nets removed
   [INFO DRT-0199]   Number of violations = 323.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 routing violations left
   eco: 0 slew and capacitance violations

The router's first pass covers the whole die, so it takes about 10 minutes
however small the change, and the later passes about 3 minutes each.

Runs eco-a and eco-b came first. Eco-a had 27 new cells and one OR3x4 driving
the event over 270 um, which reached 335 ps of slew at the status registers
against the 320 ps limit. Eco-b added the repeater and met every limit, and
its sign-off run failed only ``bench`` (the compute-reset read above) and
``frozen`` (the three new clock sinks, now listed under ``except``). Eco-c
added the mask. No repair ran after extraction in any of them, since the
ECO's own paths met their limits on the first extraction.

The release run
---------------

Run release-1.2 was one ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of ``d2b5d87`` with an empty ``build/`` and 6 threads, from 06:31 to
08:41 (2 hours 10 minutes). It ended::

   SIGNOFF PASS fpa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: every check passed
   SIGNOFF PASS fpa_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   own-checks-eco: every check passed

``scripts/compare_builds.py`` found its tile and top the same as run
release-1.1 in all 43 stage reports and final DEFs, so release 1.1 still
builds from this checkout, and its ECO the same as run eco-c in all 9 files,
the final DEF included. Its sign-off figures of ``fpa_top_eco`` equal eco-c's
below. An earlier release run, rel12 from ``39fd5bf``, passed the tile and then
stopped, because the sign-off recipe returned the process id as its status.

Results
-------

The figures below come from run eco-c and are the same in run release-1.2:
the ECO stage's own reports, and ``signoff run signoff/fpa_top_eco.toml`` on
its layout (in eco-c every check passed but ``record``, which had no rows for
``fpa_top_eco`` yet). The release 1.1
column is run release-1.1. The own checks on the ECO'd top are listed where
they ran.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.1 top
     - ECO'd top
   * - Cells added, removed, resized, moved (sign-off ``frozen``)
     - (start)
     - 34, 0, 0, 0 (goals: at most 200 added, 0 moved)
   * - Nets rerouted (sign-off ``frozen``)
     - (start)
     - 99 (goal: at most 1,000)
   * - Fill and decap cells removed, placed again
     - (start)
     - 40, 47 (``reports/eco_removed_fill.txt``, not compared by ``frozen``)
   * - Setup at SS, ``func``
     - +104.3 ps, ``rst_n`` to ``u_compute_reset.u_sync.stage1``
     - +104.5 ps, same path
   * - Hold at FF, ``func`` and ``shift``
     - +8.0 ps (8.013), ``u_group_controller.stage1_slot[1]`` to
       ``u_list_buffer.sram_write_data[106]/SI``
     - +8.0 ps (7.970), same path
   * - Worst new path, setup at SS and hold at FF (ECO stage report)
     - none
     - +236.2 ps (``u_compute_reset.reset`` to ``u_status.events[4]``),
       +13.6 ps (``reg_addr[4]`` to ``u_registers.reg_rdata[8]``)
   * - Worst slew at SS
     - 295.6 ps
     - 296.1 ps, same pin (``_5621_/C``), limit 320 ps
   * - IR drop, VDD and VSS
     - 1.246%, 1.294%
     - 1.246%, 1.294%
   * - Power at the workload
     - 182.475 mW
     - 182.479 mW (limit 182.5 mW + 1%)
   * - Clock pins, port skew at SS on ``clk``
     - 1,631, 10.8 ps
     - 1,634, 10.6 ps
   * - Scan chains 24 and 25 (``scripts/check_scan.py``)
     - 1,473 and 142 flip-flops
     - 1,475 (``clk``) and 143 (``reg_clk``), each of one clock, every chain
       shifts
   * - SLVT share, channels (``scripts/check_metrics.py``)
     - 7.60%, 7.560 to 9.396 um
     - 7.58%, 7.560 to 9.396 um
   * - Hold-repair cells (``scripts/hold_breakdown.tcl``)
     - 717
     - 717, none added
   * - Mutants all and control, line and branch coverage
     - 93.3%, 90.0%, 99.9%, 99.7%
     - 93.3%, 90.0%, 99.9%, 99.7%
   * - Reset four-state check on the final netlist
     - passes
     - passes
   * - DRC, LVS, routing
     - clean
     - clean

The worst hold path moved by 0.04 ps, although the ECO does not touch it. Its
cause was not traced.

Flat timing across the hierarchy (``scripts/check_flat_timing.py`` on the
sign-off netlists and parasitics of run eco-c and of the release 1.1 tile)
passed all 82 items: setup +49.4 ps at SS on the tile's accumulator path as in
release 1.1, hold +1.5 ps at FF on ``west_data[124]`` (release 1.1: +0.8 ps),
skew 47.5 ps at SS and 49.2 ps at FF (release 1.1: 47.3 and 49.0 ps), and
every chain hop and row turn at +34.8 ps of hold or more. The shift mode gave
the same hold and skew figures.
