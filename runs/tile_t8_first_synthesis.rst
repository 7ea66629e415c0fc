Tile: first synthesis and the choice of six targets per tile
============================================================

The first full-size synthesis of ``fpa_tile`` at 8 targets per tile (run
t8-place, commit 5c3faad) gave 39,853 cells and 4,660 flip-flops, against the
plan's estimate of about 27,000 cells. The excess is mostly single-input cells:
4,583 ``INVx1`` sit behind the ``DFFHQNx1`` outputs, and about 2,600 buffers come
from the mapping of the BF16 adders and multipliers.

::

   === fpa_tile === (T = 8)
      39853  4.9E+03 cells
   Chip area for top module '\fpa_tile': 4858.989120

Each target slot costs 224 flip-flops, their output inverters and one more leg
of the three read multiplexers, about 900 cells. The accepted range of 6 to 10
targets per tile therefore spans about 36,000 to 43,000 cells, and T = 6 comes
nearest the plan's 27,000. ``TARGETS_PER_TILE`` was set to 6 in commit 1d46dd3.
The group size becomes 72 targets, and the array still performs 12 interactions
per cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - T = 8 (t8-place)
     - T = 6 (t6-place)
   * - Cells after synthesis
     - 39,853
     - 37,684
   * - Synthesized area (um2)
     - 4,859
     - 4,628
   * - Die (um)
     - 72.09 x 144.18
     - 69.93 x 139.86
   * - Placed utilization
     - 54.3%
     - 54.6%
   * - Flip-flops after scan swap
     - 4,660
     - 4,212
   * - SLVT share, placed
     - 3.6%
     - 4.3%
   * - Worst setup slack at SS, placed (ps)
     - -40.0
     - -36.3

Both placements lie within the 5% of the period (-59 ps) that the trial
netlist allows. The worst paths are the single-stage BF16 adds of the squared
distance (``s3_sum_xy`` and ``s3_sum_z`` into ``s4_r2``), not wires::

   Startpoint: u_pipeline/s3_sum_xy[14]$_DFF_P_
   Endpoint: u_pipeline/s4_r2[6]$_DFF_P_
                            -36.3   slack (VIOLATED)

Synthesis first mapped nearly all logic to SLVT, because ABC prefers it at equal
area. The floorplan stage swaps every SLVT cell to LVT, and timing repair after
placement brings SLVT back only where a path needs it: from -316 ps with all
LVT to -40 ps with 3.6% SLVT at T = 8.

Not checked in these runs: clock tree, hold after the tree, routing and IR drop.
