Tile: first pass from placement to GDS
======================================

This run (t6-route) takes the placed ``fpa_tile`` at six targets per tile
(``build/fpa_tile/3_place.odb`` of 14:14, 4,212 flip-flops, 54.6% utilization)
through the clock tree, global and detailed routing, fill and the hand-off
views. Both corners (SS and FF, LVT and SLVT Liberty) are loaded in every
stage before the views, and timing is repaired at both with a hold margin of
10 ps and a setup margin of 5 ps.

Clock tree
----------

The first trees were built with LVT ``BUFx12`` only and reached a mean
insertion of 295 to 305 ps at SS, whatever the clustering. The clock path of
a pipeline flip-flop shows where the time goes::

   47.6   47.6 ^ clk (in)
   44.1   91.8 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
   27.8  119.6 ^ clkbuf_1_0__f_clk/Y (BUFx12_ASAP7_75t_L)
   26.3  145.9 ^ clkbuf_leaf_2_clk/Y (BUFx12_ASAP7_75t_L)
   22.5  168.4 ^ u_pipeline/u_pipe_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
   35.2  203.6 ^ clkbuf_0_u_pipeline/pipe_clk/Y (BUFx12_ASAP7_75t_L)
   ...
   35.5  320.2 ^ clkbuf_leaf_21_u_pipeline/pipe_clk/Y (BUFx12_ASAP7_75t_L)

The tree builder gives the clock gates, which all sit within a few microns
of each other, an H-tree of three levels, and pads the free branch with delay
buffers to match. The stage now splices the branch buffers of that H-tree out
(keeping the delay buffers that balance one gate against another), takes the
same delay off the head of the free branch, and builds the tree from SLVT
``BUFx12``. Clustering of 60 sinks within 40 um saves one level under the
pipeline gate (1,965 sinks).

.. list-table::
   :header-rows: 1

   * - Tree (SS, placement parasitics)
     - Mean insertion (ps)
     - Spread (ps)
   * - LVT, stock clustering
     - 297 to 306
     - 30 to 47
   * - SLVT, 60 sinks, stock gate tree
     - 257
     - 36
   * - SLVT, 60 sinks, gate tree flattened (used)
     - 219
     - 45

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF hold (ps)
     - Hold buffers
   * - Placement (ideal clock)
     - -36.3 / -457
     - -7.9
     - 
     - 0
   * - Clock tree, after repair
     - -65.8 / -1,368
     - 27.1
     - 6.6
     - 3,270
   * - Global route, after repair
     - -90.3 / -3,159
     - 28.7
     - 8.4
     - 3,554
   * - Final, extracted (sign-off agrees)
     - -59.9 / -1,272
     - 23.0
     - -2.0
     - 3,554

The setup misses are the single-stage BF16 adds. After the tree, 908 failing
paths fall into five stage pairs, all of them adds::

   300  eps2 -> s3_sum_z        (b = q3 + e)
   232  s2_q2 -> s3_sum_xy      (a = q1 + q2)
   191  s3_sum_z -> s4_r2       (r2 = a + b)
   109  s3_sum_xy -> s4_r2
    76  s7_t -> s8_u            (u = 1.5 - t)

The add from ``eps2[0]`` to ``s3_sum_z[6]`` has 1,054 ps of logic at SS,
against the plan's 950 ps a stage, and repair stopped at -59 ps with nearly
every cell on it already SLVT. This needs a second stage for each BF16 add in
the RTL (``PIPE_DEPTH`` may grow). The layout cannot recover it.

Hold needs many buffers because the chain and configuration inputs are timed
with a minimum input delay of 0 or 4 ps from the mean clock arrival, and the
register clock arrivals spread over 45 ps.

Routing
-------

Global routing ran with adjustments of 0.50 on M2, 0.30 on M3 and 0.20 on M4
to M6, signals on M2 to M6 and the clock on M4 to M6. It had no overflow
(M2 50%, M3 41%, M4 22%, M5 10%, M6 3% of the adjusted capacity).
Decap and filler cells of both flavours were placed before detailed routing.
The first attempt stopped with ``DPL-0050 No fillers found for SLVTN``
because only the LVT fillers had been listed. Detailed routing with 6 threads took
38 minutes and four iterations (10,149, 1,277, 808, 7, then 0 violations), and
check_antennas found nothing. The final layout has 173,000 um of signal wire.

Sign-off
--------

``signoff run signoff/fpa_tile.toml -j 6`` on this layout gave SIGNOFF FAIL,
with 20 checks passed (among them drc, lvs, routing, placement, grid, equiv,
sdc, constrained, parasitics and corners). The clock measured 194 ps of mean
arrival at SS and 121 ps at FF, and the port registers lay within 19 ps of the
mean at every corner. The failures, and what follows from each:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and next step
   * - slack
     - setup -59.9 ps at SS (49 endpoints), hold -2.0 ps at FF in both modes
       (``s8_bdx[12]`` QN to ``s8_bdx[13]`` SI)
     - Setup: the single-stage BF16 adds (RTL). Hold: the capture pin sits
       16 ps of leaf wire from a 60-sink leaf buffer. Smaller leaves and a hold
       margin of 15 ps are in the scripts now.
   * - clocks
     - 94 ps of clock slew at TT (limit 60), 191 of 4,212 pins
     - The 60-sink leaves. Leaves are now 30 sinks within 20 um.
   * - electrical
     - ``scan_out[0..3]`` meet logic with no buffer
     - The chains end on inverters that also feed logic. The clock tree stage
       now puts a buffer at each scan output.
   * - gatesim, rtl
     - every bench run fails on both netlists (``res_out_valid`` during reset);
       2,290 registers differ from the RTL
     - The tile RTL changed between 15:03 and 15:38, after this netlist was
       synthesized at 14:06. Not a layout fault.
   * - power, ir
     - not run: ``power.workload`` must name a bench run in full
     - Configuration (``test=workload,seed=7``).
   * - record
     - runs/signoff.csv has no row for the tile
     - Run once with ``--record``.

Clock tree with the fixes
-------------------------

The clock tree stage with 30-sink leaves, buffered scan outputs and the 15 ps
hold margin was run on a copy of the same placement. It gives a better start
for routing, at the cost of 1,700 more hold buffers:

.. list-table::
   :header-rows: 1

   * - After the clock tree (placement parasitics)
     - 60-sink leaves, 10 ps margin
     - 30-sink leaves, 15 ps margin
   * - Mean insertion at SS (ps)
     - 218.9
     - 230.3
   * - Arrival spread at SS / FF (ps)
     - 45.0 / 32.6
     - 37.3 / 35.3
   * - Setup WNS / TNS at SS (ps)
     - -65.8 / -1,368
     - -36.2 / -531
   * - Hold at FF (ps)
     - 6.6
     - 11.9
   * - Hold buffers
     - 3,270
     - 4,968
   * - Utilization
     - 57.9%
     - 59.5%
   * - Register file region density (limit 80%)
     - 76.9%
     - 79.9%

The region is then at its limit before global routing adds its own hold
buffers, so the next run must watch it.

Not checked in this run
-----------------------

The GDS stream check was seen to fail on a technology file written with the
wrong reference folder: KLayout exited with status 0 and a GDS of 43 MB instead
of 57 MB, and the log's ``Macro not found in LEF file`` lines stopped the rule.
The hold gate of the global-route stage was not seen to fail, since no run
reached it with a hold miss. The views were written but are not yet read by a
top-level run. The scripts with the smaller leaves, the scan output buffers and
the 15 ps hold margin were run through the clock tree stage only, on a copy of
the same placement.

.. image:: images/tile_t6_first_route.png
   :width: 240
   :alt: Routed tile of run t6-route
