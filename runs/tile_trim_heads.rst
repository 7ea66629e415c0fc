Tile: stale delay buffers in front of one clock gate
====================================================

Run trim-heads is the tile of clean-2 (commit ``a05fa39``, 6 threads) rebuilt
from its placed database with the clock tree of commit ``8c95a08``. It is the
third attempt at the tile's insertion budget of 250 ps at SS, after locking
the tree (run t6-band) and the post-route trim of delay cells that was not
adopted.

.. image:: images/tile_trim_heads.png
   :width: 300
   :alt: Routed fpa_tile of run trim-heads

Cause
-----

The routed arrival of every leaf came out about 20 ps below the tree stage's
estimate, whether the leaf had no delay cell or three. So the longer wires of
the delay cells did not make the late leaves late, as the earlier record
assumed. The late leaves were already the latest when the tree was built,
because the balancing target was 30 ps too high.

The tree builder balances the clock gates with delay buffers of its own, sized
for the H-tree that it builds between them. The flow splices that H-tree out,
and register-file entry 0's position gate kept two delay buffers too many. Its
8 leaves stood at 261.2 to 263.3 ps, while every other leaf lay between 215.2
and 233.7 ps. ``balance_leaves`` then raised the whole tree to them (clean-2,
``logs/4_cts.log``)::

   clock tree: round 0, 261 leaves from 215.2 to 263.3 ps against 263.3 ps, 253 delayed

Fix
---

Before the leaves are balanced, ``trim_late_heads`` removes the delay buffer in
front of the latest gate while that gate's latest leaf is more than the leaf
tolerance (10 ps) after every leaf outside the buffer's cone::

   clock tree: SS latest leaf 263.3 ps, 233.7 ps outside u_regfile/g_entry[0].u_position_gate/delaybuf_1_clk
   clock tree: SS latest leaf 243.9 ps, 233.7 ps outside u_regfile/g_entry[0].u_position_gate/delaybuf_0_clk
   clock tree: SS latest leaf 233.7 ps, 230.4 ps outside u_regfile/delaybuf_4_clk
   clock tree: round 0, 261 leaves from 215.2 to 233.7 ps against 233.7 ps, 125 delayed

The buffers are spliced out in the database, because ``remove_buffers`` given a
name with escaped brackets matched nothing and removed all 1,157 buffers of a
scratch copy.

Results
-------

Figures come from the flow's own reports: the tree stage with placement
estimates and the final stage with the flow's extraction. Slacks are setup at
SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-2
     - trim-heads
   * - Delay cells in front of the leaves
     - 514
     - 156
   * - Tree stage, SS insertion min, mean, max
     - 253.0, 260.5, 273.5
     - 223.0, 235.0, 245.7
   * - Final, SS insertion min, mean, max
     - 228.1, 238.7, **253.3**
     - 197.1, 212.3, **230.7**
   * - Final, FF insertion min, mean, max
     - 138.3, 146.2, 157.8
     - 122.6, 131.9, 144.4
   * - Final, register spread at SS
     - 25.2
     - 33.6
   * - Final, setup and hold
     - +25.5, +5.3
     - +31.9, +5.2
   * - Hold buffers
     - 3,376
     - 3,034
   * - Router violations by iteration
     - 10,405, 1,321, 776, 42, 11, 11, 0
     - 10,401, 1,273, 793, 23, 4, 4, 0

The latest register now lies 19 ps inside the budget, and 342 fewer hold
buffers were needed. The spread grew by 8 ps, because one BUFx2 delay cell adds
16 to 20 ps, more than the 10 ps tolerance. The latest leaves are entry 5's
accumulator leaves, each behind one delay cell. Finer delay steps were not
tried.

Not run here: the tile's views, its sign-off and the top on this tile. The
release run rebuilds all of them from a clean checkout.
