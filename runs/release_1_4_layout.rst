Release 1.4 layout: flat hold at the west inputs
================================================

Run release-1.4 gave ``SIGNOFF PASS`` at both levels, but the project's flat
timing check failed hold at FF by 3.8 ps in both modes, from the port
``west_kind`` to ``u_west.pin_kind``, and the run had moved its checkout from
``37697fc`` to ``cb14f38`` before the top's sign-off. This record gives the
cause as the flow's logs show it, the change to the top's post-route passes
(commits ``4f76663`` and ``287c03b``), the runs that judged it, and the
release run of ``287c03b`` (run release-1.4b), which signs release 1.4 off. The RTL, the constraints, the tile's flow and the
limits are those of release 1.4.

Runs
----

All runs use 6 threads. The flow repeats exactly at a fixed thread count, and
the stages before ``5_3_eco`` do not depend on the changed procedures, so runs
var1 to var3 start from dev15's routed top (stage ``5_2_drt``).

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Run
     - Sources
     - What it gave
   * - dev15
     - ``da2be53`` (release 1.4's flow), tile and top through ``5_3_eco``;
       stopped in ``5_4_leaves`` once var1 had read the cause
     - the tile as in release 1.4 (sign-off ``timing``: setup +55.3 ps, hold
       +7.1 ps); the top's routed layout on which var1 to var3 start
   * - var1
     - ``4f76663`` without its lateness limit (working copy), stage ``5_3_eco``
     - the leaf choices of release 1.4 on complete parasitics
   * - var2
     - ``4f76663``, stages ``5_3_eco`` to ``6_final``; sign-off ``timing``
       and ``goals``
     - spread of the top's registers 34.9 ps, against the goal of 30 ps
   * - var3
     - ``287c03b``, stages ``5_3_eco`` to ``6_final``; sign-off ``timing``
       and ``goals``; ``scripts/check_flat_timing.py`` on sign-off's
       netlists and parasitics
     - spread 29.5 ps; flat timing: 82 items pass, hold +0.8 ps
   * - release-1.4b
     - ``make signoff SIGNOFF_FLAGS=--release`` of ``287c03b`` in a clean
       checkout with an empty ``build/``
     - ``SIGNOFF PASS`` for ``fpa_tile`` and ``fpa_top`` and every own check
       passed, flat timing among them (3 hours 28 minutes); the top's final
       layout equals var3's file for file (``6_final.odb`` and ``6_final.v``)

Cause
-----

**The leaf delays made the west pin registers the latest at FF.** The
post-route passes (``delay_early_leaves`` in ``flow/top/clock_tree.tcl``) gave
each early leaf the ``BUFx2_ASAP7_75t_SL`` cells (15.8 ps at SS, 9.4 ps at FF)
that left its larger miss over SS and FF smallest, whatever the lateness at the
other corner. The leaves of the west pin registers hang on a branch buffer 68
to 88 um away, so their wire makes them early at SS and on time at FF. The
first pass's log on release 1.4's layout (run var1)::

    clock tree: clkbuf_leaf_71_clk_registers_west missed 16.3 0.0 ps, 1 delay cells
    clock tree: clkbuf_leaf_70_clk_registers_west missed 17.1 0.5 ps, 1 delay cells
    clock tree: clkbuf_4_1__f_clk_registers_east missed 1.3 18.5 ps, 1 delay cells

Each of the six pin-register leaves (``clkbuf_leaf_66`` to ``71``) ended 8 to
9 ps after the latest leaf at FF by the pass's own step, 14 leaves in all more
than 2 ps, and the 14 east leaves took a cell that put them about 14 ps after
the latest leaf at SS; once routed and extracted they were the latest at SS,
434 to 435 ps against 422 ps before, which raised the second pass's target. The top's own hold repair counts the port budgets
from the top register nearest the mean of the top's registers, so it kept the
west inputs at +5 ps in the top's terms; the flat check counts them from the
mean of both levels' registers, where the tile registers are nearly all of
them, and read -3.8 ps.

**The flow timed the post-route passes without the trunk's parasitics.** Stage
``5_3_eco`` repaired hold in the same session that added the tile tree's trunk
delay and the leaf delays, whose nets had no parasitics yet, and it wrote its
SPEF with the new nets named as their cells, which loses their parasitics when
the SPEF is read back. The tree report after the stage in run dev15 (release
1.4's flow) against the same layout read with the nets renamed (run var1)::

    dev15: clock tree: clk FF tiles 12 insertion_min 129.1 insertion_mean 130.9 insertion_max 133.0 spread 4.0
    dev15: clock tree: clk FF tile_registers_due 248.3 registers_off 42.2
    var1:  clock tree: clk FF tiles 12 insertion_min 167.1 insertion_mean 169.1 insertion_max 171.1 spread 4.0
    var1:  clock tree: clk FF tile_registers_due 286.5 registers_off 4.1

The repair of stage ``5_3_eco`` in dev15 took 284 hold cells
(``eco: 284 hold buffers inserted``) against tile pins 38 ps too early at FF
and leaf delays without wires. Which of them true timing needed was not
classified.

Change
------

- ``5_3_eco`` routes its edits without timing repair and renames the new nets
  apart from their cells before it writes and extracts the layout; ``5_4_leaves``
  renames its own and repairs hold and setup on complete parasitics. Only the
  ports' drivers are left unannotated when the SPEF is read back (305 lines,
  all ports).
- A leaf may end at most 2 ps after the latest leaf at SS and 7 ps at FF
  (``top_leaf_late``). With no lateness allowed at FF (run var2), the
  pin-register leaves, 25 to 30 ps early at SS and 3 to 6 ps at FF, could take
  no cell, and the spread at SS was 34.9 ps against 30.
- In the second pass's repair, the compute clock's inputs (``west_*``,
  ``east_credit``, ``rst_n`` and the compute scan inputs) count their 0 ps
  minimum from the tile registers' due arrival at FF where the top's reference
  register is later, and are set back to the constraints' budgets after it.
  The constraints, the flat check and its reference are unchanged. On var2's
  layout the reference register arrived at 294.0 ps and the tile registers
  were due at 286.5 ps, and ``west_kind`` read +2.0 ps counted from the tiles
  against +9.6 ps counted from the reference. Run var3's log::

    eco: tile registers due at 286.5 ps at FF, the reference register at 291.3 ps, port minimum -4.8 ps
    eco: 139 hold buffers inserted

Results
-------

The figures are run release-1.4b's. Its top's routed layout before
``5_3_eco`` equals dev15's, and its final layout equals var3's, file for file.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run release-1.4
     - Run release-1.4b
     - Limit or goal
   * - Flat hold at FF, both modes
     - -3.8 ps, ``west_kind`` to ``u_west.pin_kind``
     - +0.8 ps, ``scan_in[16]`` to ``u_tile_8/u_pipeline/s7_half[0]`` SI;
       ``west_kind`` +44.6 ps (a probe of var3's layout with the flat
       check's own session)
     - 0 ps
   * - Flat setup at SS
     - +25.9 ps
     - +26.8 ps, ``scan_in[1]`` to tile 0
     - 0 ps
   * - Flat skew, SS / FF
     - 46.3 / 27.9 ps
     - 41.2 / 25.1 ps
     - 100 ps
   * - Top hold at FF (sign-off ``timing``)
     - +2.0 ps
     - +6.9 ps
     - 0 ps
   * - Top setup at SS (sign-off ``timing``)
     - +63.5 ps
     - +84.4 ps
     - 0 ps
   * - Spread of the top's registers (sign-off ``goals``)
     - 26.2 ps at SS
     - 29.5 ps at SS
     - 30 ps
   * - Top's registers after the tile registers, SS / FF (flow report)
     - not read on complete parasitics
     - 4.2 / 3.0 ps
     -
   * - Hold-repair cells of the top: ports, SRAM pins, scan inputs, scan
       hops, internal, total (``scripts/hold_breakdown.tcl``)
     - 143, 129, 4, 37, 733; 1,046
     - 146, 129, 4, 37, 571; 887
     - 717 in all (job limit)
   * - Post-route leaf delay cells, first and second pass
     - 109 and 93
     - 60 and 32
     -

   * - Power at the workload, top with tiles and SRAMs
     - 183.74 mW
     - 183.59 mW
     - 184.3 mW
   * - IR drop of the top, VSS / VDD
     - 1.40 / 1.25%
     - 1.37 / 1.26%
     - 1.5%
   * - Router violations left by the flow's post-route passes
     - 61 (end-of-line keep-outs)
     - 0
     - sign-off ``routing`` counts 0 in both
   * - Top's cell area
     - 1,705.4 um2
     - 1,681.1 um2
     -

The tile is release 1.4's: its sign-off figures in release-1.4b equal those of
release-1.4 (setup +55.3 ps, hold +7.1 ps, 14.22 mW, 544 hold-repair cells).
No script or patch of an ECO or metal change became unneeded: the post-route
stages ``5_3_eco`` and ``5_4_leaves`` stay in every build, and release 1.2's
ECO stays in ``eco/release_1_2/``.

.. list-table::
   :header-rows: 1

   * - Routed top of release 1.4 (run release-1.4b)
     - Its compute clock, delay cells' nets in yellow (run var3, the same layout)
   * - .. image:: images/top_release_1_4b.png
          :width: 400
     - .. image:: images/top_release_1_4b_clock.png
          :width: 400

Not checked
-----------

- The spread of the top's registers at SS, 29.5 ps, is 0.5 ps under its goal.
- The leaf pass measures a delay cell's step once, on a net without wires:
  13.6 ps at SS in var3's second pass against 15.8 ps in the first, so leaves
  12 ps early took a cell that may leave them about 2 ps later than the
  tolerance allows.
- Which of release 1.4's 284 first-pass hold cells true timing needed was not
  classified.
- The top's hold-repair cells, 887, still miss the job limit of 717.
- The port repair counts from the tile registers' due arrival in the flow's
  terms (the tile pins' mean plus the tile view's insertion midway between its
  least and greatest), not from the flat check's reference register.
