Runs
====

Each row is one flow run of a level. Slacks are at SS (setup) and FF or SS
(hold, as noted), in ps, from the stage's own report with estimated or
extracted parasitics as the stage has them. The commit is the one whose
sources the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - t8-place
     - tile, T = 8
     - 5c3faad
     - placement
     - -40.0
     - -322.3
     - -7.9 (ideal clock)
     - not routed
     - not routed
     - 5,285
     - :doc:`tile_t8_first_synthesis`
   * - t6-place
     - tile, T = 6
     - 4208d24
     - placement
     - -36.3
     - -457.1
     - -7.9 (ideal clock)
     - not routed
     - not routed
     - 5,095
     - :doc:`tile_t8_first_synthesis`
   * - t6-route
     - tile, T = 6, P = 13
     - 4208d24
     - GDS, sign-off run
     - -59.9
     - -1,272
     - -2.0 (FF)
     - 0
     - 0
     - 5,095 placed
     - :doc:`tile_t6_first_route`
   * - t6-sel
     - tile, T = 6, P = 16
     - e44f81f
     - detailed route stopped, not converging (1,165 violations after 8 iterations)
     - +14.0
     - 0
     - +14.3 (FF)
     - 0
     - 1,165 router violations
     - 4,986 at global route
     - :doc:`tile_p16_two_stage_adds`
   * - top-route
     - top on t6-route views
     - dbba969
     - GDS
     - +26.6
     - 0
     - -14.1 (FF)
     - 0
     - 0
     - 5,504 of SRAMs, 12 tiles
     - :doc:`top_first_route`
   * - t6-open
     - tile, T = 6, P = 16
     - ac83b4b
     - GDS, sign-off run (only gatesim failed, a bench fault)
     - +38.9
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 4,803
     - :doc:`tile_t6_open_region`
   * - t6-pad
     - tile, register-file cells padded
     - f47281e and a padding step, since dropped
     - stopped: detailed placement crashed in ``placeGroups2``
     - none
     - none
     - none
     - not routed
     - not routed
     - none
     - :doc:`tile_t6_balanced_leaves`
   * - t6-bal
     - tile, balanced clock leaves
     - 5e8c49c
     - GDS, views, SIGNOFF PASS
     - +21.6
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 4,837
     - :doc:`tile_t6_balanced_leaves`
   * - top-open
     - top on t6-open views
     - 4dcb2c5
     - GDS, sign-off run stopped (GDS older than the database)
     - +80.5
     - 0
     - -4.0 (FF, flow extraction)
     - 0
     - 0
     - 12 tiles, 5,504 of SRAMs
     - :doc:`top_final`
   * - top-final-1
     - top on t6-bal views
     - 5e8c49c
     - GDS, sign-off run stopped after IR (VSS 1.52%)
     - +100.0
     - 0
     - +4.2 (FF, flow extraction)
     - 0
     - 0
     - 12 tiles, 5,504 of SRAMs
     - :doc:`top_final`
   * - top-final-2
     - top on t6-bal views, VSS on the first bump row
     - 7c53007
     - GDS, complete sign-off run top-signoff-4 (fails only one hold path)
     - +69.2
     - 0
     - -1.4 (FF)
     - 0
     - 0
     - 12 tiles, 5,504 of SRAMs
     - :doc:`top_final`
   * - t6-band
     - tile, register-file bands, locked tree, ECO
     - 863051f
     - GDS and views, flow extraction
     - +21.9
     - 0
     - +3.8 (FF, flow extraction)
     - 0
     - 0
     - 4,908
     - :doc:`tile_t6_band`
   * - top-band
     - top on t6-band views, leaves on the nearest branch
     - 863051f
     - GDS, flow extraction, flat check
     - +91.4
     - 0
     - +10.8 (FF, flow extraction)
     - 0
     - 0
     - 12 tiles, 5,504 of SRAMs
     - :doc:`top_band`
   * - clean-1 tile
     - tile, one ``make signoff`` from a clean checkout
     - 863051f
     - GDS, views, sign-off FAIL (ir, electrical)
     - +25.5
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 4,865
     - :doc:`clean_1`
   * - clean-1 top
     - top on clean-1 tile views
     - 863051f
     - GDS, views, sign-off FAIL only on ``levels`` (the tile)
     - +67.8
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 12 tiles, 5,504 of SRAMs
     - :doc:`clean_1`
   * - clean-2 tile
     - tile, centred M5 straps, slew repair in the ECO
     - a05fa39
     - GDS, views, SIGNOFF PASS
     - +28.2
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 4,866
     - :doc:`clean_2`
   * - clean-2 top
     - top on clean-2 tile views, one ``make signoff``
     - a05fa39
     - GDS, views, SIGNOFF PASS, own checks pass
     - +72.9
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 12 tiles, 5,504 of SRAMs
     - :doc:`clean_2`
   * - trim-heads
     - tile, stale delay buffers taken off the latest clock gate, from the
       clean-2 placement
     - 8c95a08
     - GDS (flow report)
     - +31.9
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 4,859
     - :doc:`tile_trim_heads`
   * - release-1.0 tile
     - tile, ``make signoff SIGNOFF_FLAGS=--release``
     - be72aba
     - GDS, views, SIGNOFF PASS (release)
     - +22.6
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 4,816
     - :doc:`release_1_0`
   * - release-1.0 top
     - top on the release tile views, same ``make signoff``
     - be72aba
     - GDS, views, SIGNOFF PASS (release, after the record was renewed), own checks pass
     - +102.2
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 12 tiles, 5,504 of SRAMs
     - :doc:`release_1_0`
   * - r11a tile, r11b tile
     - tile, two clean clones side by side
     - 31562e4
     - GDS, views (flow report)
     - +66.5
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 4,775 (global route, with taps)
     - :doc:`release_1_1`, :doc:`top_repeat`
   * - r11a top, r11b top
     - top on each clone's own tile views
     - 31562e4
     - GDS, views (flow report); same reports and DEF in both clones
     - +65.0
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 12 tiles, 5,504 of SRAMs
     - :doc:`release_1_1`, :doc:`top_repeat`
   * - x2 tile
     - tile, delay cells for hold repair
     - f4c7e25
     - GDS, views, SIGNOFF PASS (not release), figures recorded
     - +49.4
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 4,648
     - :doc:`release_1_1`
   * - x2 top
     - top on x2's tile views
     - f4c7e25
     - GDS, views, SIGNOFF PASS (not release), figures recorded without ``drc`` first, own checks pass
     - +104.3
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 12 tiles, 5,504 of SRAMs
     - :doc:`release_1_1`
   * - release-1.1 tile
     - tile, ``make signoff SIGNOFF_FLAGS=--release``
     - 04d8063
     - GDS, views, SIGNOFF PASS (release)
     - +49.4
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 4,648
     - :doc:`release_1_1`
   * - release-1.1 top
     - top on the release tile views, same ``make signoff``
     - 04d8063
     - GDS, views, SIGNOFF PASS (release), own checks pass, 2 h 15 min in all
     - +104.3
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 12 tiles, 5,504 of SRAMs
     - :doc:`release_1_1`
   * - rebuild-1.0
     - tile and top, ``make views`` in a clean checkout
     - f96f4fd
     - GDS, views (flow report), sign-off not run
     - tile +31.9, top +108.1
     - 0
     - tile +5.2, top +11.7 (FF)
     - 0
     - 0
     - not read
     - :doc:`release_1_1`
   * - eco-a
     - top ECO on release 1.1's ``6_final.odb``
     - a2be668
     - ECO routed and extracted (flow report)
     - +101.9
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 27 cells added, 32 fill cells replaced
     - :doc:`release_1_2`
   * - eco-b
     - top ECO, repeater on the event net
     - f9c3dd8, stage without its pictures
     - ECO routed, sign-off run stopped in ``drc`` after ``bench`` and ``frozen`` failed
     - +101.9
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 28 cells added, 33 fill cells replaced
     - :doc:`release_1_2`
   * - eco-c
     - top ECO, compute-reset mask on the read data
     - 7a22013
     - ECO routed, sign-off of ``fpa_top_eco`` and own checks
     - +101.9
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 34 cells added, 40 fill cells replaced
     - :doc:`release_1_2`
   * - rel12
     - tile, top and ECO, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout
     - 39fd5bf
     - tile signed off (``SIGNOFF PASS``), then stopped: the sign-off recipe
       passed the process id as its exit status, so make stopped everything
       that follows the tile's sign-off
     - tile +49.4
     - 0
     - tile +7.7 (FF)
     - 0
     - 0
     - not read
     - :doc:`release_1_2`
   * - release-1.2
     - tile, top and ECO, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout
     - d2b5d87
     - ``SIGNOFF PASS`` for ``fpa_tile``, ``fpa_top`` and ``fpa_top_eco``, every own check
     - tile +49.4, top +104.3, ECO'd top +104.5
     - 0
     - tile +7.7, top +8.0, ECO'd top +8.0 (FF)
     - 0
     - 0
     - tile 4,648.3, top 1,625.3, ECO'd top 1,629.5
     - :doc:`release_1_2`
   * - tree-a to tree-d
     - top tree stage on the folded sources, release 1.2's tile views
     - 36a42f6 to d7ba3f9 (working copies)
     - tree built; spreads at SS/FF 38.1/38.3 (a), 18.9/20.6 (b), 20.0/17.2
       (c), 36.5/18.4 ps (d, TT 24.7 ps)
     - not read
     - 0
     - not read
     - not routed
     - not routed
     - not read
     - :doc:`release_1_3`
   * - r13a
     - tile and top, ``make signoff`` of ``d7ba3f9``
     - d7ba3f9
     - tile ``SIGNOFF PASS``; top ``SIGNOFF FAIL`` on ``goals``
       (``clock_skew_ns`` 32.9 ps) and ``record``; own checks: flat hold
       -6.5 ps at FF
     - tile +51.7, top +37.1
     - 0
     - tile +7.6, top +5.7 (FF)
     - 0
     - 0
     - tile 4,648.7, top 1,641.8
     - :doc:`release_1_3`
   * - tree-b2
     - top flow of tree-b to GDS on r13a's tile
     - 36a42f6 (tree-b's leaf balance)
     - final; spread 36.0/25.4 ps at SS/FF
     - +71.8
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - not read
     - :doc:`release_1_3`
   * - tree-e to tree-h
     - top ECO stage on r13a's routed top
     - d817bc3 (e), f7eb07c (f), c8b9080 (h); tree-g stopped on EST-0104
     - e: 19.0/26.2 ps, tiles 46.0/32.7 ps early; f: sign-off ``ir`` 1.88%;
       h: sign-off spread 19.2/18.9/26.0 ps at SS/TT/FF
     - h +66.5 (sign-off)
     - 0
     - h +5.3 (FF, sign-off)
     - 0
     - 0
     - h 1,648.5
     - :doc:`release_1_3`
   * - release-1.3
     - tile and top, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout
     - c8b9080
     - ``SIGNOFF PASS`` for ``fpa_tile`` and ``fpa_top``, every own check (2 hours 43 minutes)
     - tile +51.7, top +66.5
     - 0
     - tile +7.6, top +5.3 (FF)
     - 0
     - 0
     - tile 4,648.7, top 1,648.5
     - :doc:`release_1_3`
   * - dev14
     - tile
     - c8388f1
     - ``SIGNOFF PASS fpa_tile`` (``make signoff-tile``)
     - +55.3 (sign-off)
     - 0
     - +7.1 (FF, sign-off)
     - 0
     - 0
     - 4,649.1
     - :doc:`release_1_4`
   * - dev14
     - top
     - 4db35fb
     - GDS, one pass of leaf delays; sign-off's timing, power and goals: spread 39.6 ps at SS
     - +81.0 (sign-off)
     - 0
     - +5.4 (FF, sign-off)
     - 0
     - 0
     - 1,697.2
     - :doc:`release_1_4`
   * - leaves-b
     - top
     - dev14 with mixed SLVT and LVT leaf delays
     - post-route ECO; flow's tree report 42.2 ps at SS, dropped
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - :doc:`release_1_4`
   * - leaves-2
     - top
     - 095abbc (stage ``5_4_leaves`` on dev14's first pass)
     - GDS; sign-off's timing, power and goals: spread 26.2/14.6/17.4 ps at SS/TT/FF
     - +63.5 (sign-off)
     - 0
     - +2.0 (FF, sign-off)
     - 0
     - 61 router violations left by the flow, 0 in sign-off's ``routing``; sign-off ``drc`` and ``lvs`` pass (run top-dev-full, which failed only ``crossings``)
     - 1,705.4
     - :doc:`release_1_4`
   * - top-dev-full
     - top
     - 095abbc (leaves-2's layout)
     - full sign-off: every check passed but ``crossings`` (reset pins in ``shift`` mode)
     - +63.5
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 1,705.4
     - :doc:`release_1_4`
   * - release-1.4
     - tile and top, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout
     - 37697fc, moved to cb14f38 before the top's sign-off
     - ``SIGNOFF PASS`` for ``fpa_tile`` and ``fpa_top`` (3 hours 16 minutes); own checks: flat timing fails hold by 3.8 ps
     - tile +55.3, top +63.5
     - 0
     - tile +7.1, top +2.0 (FF)
     - 0
     - 0
     - tile 4,649.1, top 1,705.4
     - :doc:`release_1_4`
   * - dev15
     - tile and top
     - da2be53 (release 1.4's flow)
     - tile final and views; top through ``5_3_eco``, stopped in ``5_4_leaves``
     - tile +55.3 (sign-off ``timing``)
     - 0
     - tile +7.1 (FF, sign-off ``timing``)
     - 0
     - 0
     - not read
     - :doc:`release_1_4_layout`
   * - var1
     - top
     - 4f76663 without its lateness limit, on dev15's routed top
     - ``5_3_eco``; the first pass's leaf choices on complete parasitics
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - :doc:`release_1_4_layout`
   * - var2
     - top
     - 4f76663 on dev15's routed top
     - final; sign-off ``timing`` and ``goals``: spread 34.9 ps at SS (goal 30)
     - +83.4 (sign-off)
     - 0
     - +4.8 (FF, sign-off)
     - 0
     - 0
     - not read
     - :doc:`release_1_4_layout`
   * - var3
     - top
     - 287c03b on dev15's routed top
     - final; sign-off ``timing`` and ``goals``: spread 29.5 ps; flat timing: 82 items pass, hold +0.8 ps
     - +84.4 (sign-off)
     - 0
     - +6.9 (FF, sign-off)
     - 0
     - 0
     - not read
     - :doc:`release_1_4_layout`
   * - release-1.4b
     - tile and top, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout
     - 287c03b
     - ``SIGNOFF PASS`` for ``fpa_tile`` and ``fpa_top``, every own check (3 hours 28 minutes)
     - tile +55.3, top +84.4
     - 0
     - tile +7.1, top +6.9 (FF)
     - 0
     - 0
     - tile 4,649.1, top 1,681.1
     - :doc:`release_1_4_layout`
