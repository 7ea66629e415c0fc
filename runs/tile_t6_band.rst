Tile: register-file bands, locked tree and post-route ECO
=========================================================

Run t6-band is the tile built from the frozen RTL (commit ``eb7bac7``) with the
flow of commit ``863051f``, 6 threads. It differs from run t6-bal in three
steps, and the clean run ``clean-1`` rebuilt the same tile from that commit.

.. image:: images/tile_t6_band.png
   :width: 300
   :alt: Routed fpa_tile of run t6-band

Register-file density
---------------------

In t6-bal the peak density over the register file was 83.8% against 80%. The
cells outside the exclusive region that connect into it were packed to about
95% in the bands along its north and south edges. Two partial placement
blockages, 3.24 um deep along those edges, now hold the bands at 45% during
global placement. They are removed right after it, because the detailed placer
treats a partial blockage as a full one and emptied the band in a trial, with
the cells piled at 97% beyond it. After the tree and its hold repair the band
stays under about 81%, against 92% before.

Clock tree
----------

The tile's latest register was 258.7 ps after the clock pin at SS in t6-bal.
Its leaf had two delay cells that legalization after the hold repair had moved
5 um away, into the crowded corner of the region, so once routed the leaf was
33 ps later than the mean. Every cell that drives a clock net is now locked
after balancing (864 cells), and later legalization leaves the tree where it
was balanced.

Post-route ECO
--------------

Detailed routing now renames nets apart from instances, writes its database and
then extracts, because extraction drops the router's patches from the database
in memory. The new stage ``5_3_eco`` reads that SPEF at SS and FF. Routed, this
tile read +1.4 ps of hold at FF, under the ECO's 5 ps margin::

   eco: routed setup 22.1 ps, hold 1.4 ps, hold margin 5.0 ps
   eco: 4 hold buffers inserted
   eco: 0 routing violations left

The detailed router took 10 minutes over four iterations (182, 179, 179, 2, 0
violations), and the flow's extraction then read +3.8 ps.

Results
-------

Figures come from the flow's own reports, with the flow's extraction after
routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - t6-bal
     - t6-band
   * - Peak density over the register file (own check)
     - 83.8%
     - 79.4%
   * - Register clock spread at SS, extracted (ps)
     - 42.6
     - 26.9
   * - Mean and latest insertion at SS, extracted (ps)
     - 225.7, 258.7
     - 238.2, 254.1
   * - Hold buffers after global route, and in the final layout
     - 3,244, 3,244
     - 3,360, 3,364
   * - Cell area and utilization
     - 4,880.1 um2, 57.16%
     - 4,907.6 um2, 57.48%
   * - Router violations by iteration
     - 10,546, 1,450, 1,187, 37, 3, 2, 2, 0
     - 10,070, 1,272, 721, 15, 0
   * - Setup at SS and hold at FF, extracted in the flow (ps)
     - +19.4, +5.0
     - +21.9, +3.8

The hold repair did not shrink. Of the 413 hold buffers in the band north of
the region after the tree in t6-bal, 283 drive the scan inputs of register-file
position flip-flops and 121 the data inputs of the second write port's
registers, which are the direct scan hops and the chain inputs that the
records of t6-open and t6-bal name.

What stays open
---------------

The latest register is still over the 250 ps budget at 254.1 ps. The late
registers are the chain input registers on the west edge at the region's
height (leaves 12, 14 and 15), each behind three delay cells, where the routed
clock wires run longer than placement estimated. The balancing target is the
latest leaf at the tree stage, the gated tree of register-file entry 0's
position registers, which has no delay cell and arrives 19 ps later here than
in t6-bal.

A trial on a copy of the routed database (not in the flow) took one delay cell
out of each of the 40 leaves whose registers arrived more than 6.5 ps after
the mean at SS, rewiring the leaf around the cell nearest it, and then ran the
ECO's hold repair and routing. Extracted, the latest register moved from 254.0
to 245.6 ps and the mean from 237.9 to 236.3 ps, with 0 router violations after
four iterations and hold at FF of +3.8 ps. Setup at SS fell from +22.1 to
+5.9 ps, on the chain input ``tgt_in_data[48]``, whose capture register now
clocks about 18 ps earlier, and the repair added 57 hold buffers. The tree
stage's estimates are what placed these leaves wrong, so such a trim belongs
after routing, on extracted parasitics, with a setup guard per leaf.
``remove_buffers`` stopped inside the incremental global-route window
(GRT-0703), so the trial rewired the nets in the database instead.
