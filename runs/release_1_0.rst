Release 1.0
===========

Release 1.0 is commit ``f96f4fd``, which carries no tag. Its sources are those of
commit ``be72aba``, from which ``make signoff SIGNOFF_FLAGS=--release`` was run
once in a clean checkout with an empty ``build/`` and 6 threads. The release
commit differs from ``be72aba`` only in ``runs/signoff.csv``, the recorded
figures, which no flow stage reads.

.. image:: images/top_release_1_0.png
   :width: 300
   :alt: Routed fpa_top of release 1.0

Against run clean-2, the tile's clock tree no longer keeps two stale delay
buffers in front of one clock gate (run trim-heads). The flow's view writing,
extraction and ECO decision were moved into shared procedures, which gave
identical databases when the clean-2 layouts were rebuilt with them, and the
views now hold the SDC of both modes. The benches share their record reading
and test the first cycle after each reset.

The run
-------

``make signoff`` built the tile in 46 minutes (09:58 to 10:44), the top in 28
minutes, and ran ``signoff run --release`` on the tile (11 minutes) and on the
top (45 minutes, 41 of them in ``drc``)::

   SIGNOFF PASS fpa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.10215, recorded as 0.069212 (within 0.0235)
   SIGNOFF FAIL fpa_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check of the top passed but ``record``. ``runs/signoff.csv`` held the
top's setup slack from before the tile's clock tree was lowered, and the top
now meets setup by 33 ps more. Because the top failed, ``make signoff`` stopped
before the own checks, and ``make own-checks`` was run on the same build. Every
own check passed.

The figures were then recorded with ``signoff run signoff/fpa_top.toml
--release --record`` on the same build, and the file was committed as the
release commit. On that commit, ``signoff run --release`` ran again at both
levels on the same build::

   SIGNOFF PASS fpa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Results
-------

Figures come from the sign-off reports unless the row names a script. Slacks
are setup at SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-2
     - release 1.0
   * - Tile setup and hold
     - +28.2, +5.3
     - +22.6, +5.2
   * - Tile insertion at SS, mean and latest register (flow report)
     - 238.7, 253.3
     - 212.3, 230.7
   * - Tile register spread at SS (sign-off skew)
     - 25.2
     - 33.6
   * - Tile hold buffers
     - 3,376
     - 3,034
   * - Tile IR drop, VDD and VSS
     - 0.339%, 0.312%
     - 0.369%, 0.330%
   * - Tile power
     - 15.52 mW
     - 15.27 mW
   * - Tile cell area and utilization
     - 4,866 um2, 57.49%
     - 4,816 um2, 56.91%
   * - Tile register-file peak density (``scripts/check_metrics.py``)
     - 79.5%
     - 77.9%
   * - Top setup and hold
     - +72.9, +8.8
     - +102.2, +11.7
   * - Top insertion to the tile pins at SS (flow report)
     - 187.0 to 196.1
     - 187.1 to 196.1
   * - Top mean port register arrival at SS and FF
     - 427.3, 291.3
     - 400.7, 273.6
   * - Top IR drop, VDD and VSS
     - 1.356%, 1.355%
     - 1.334%, 1.338%
   * - Top power, with the tiles and SRAMs
     - 198.1 mW
     - 195.0 mW
   * - Top hold buffers, in channels
     - 3,201, 0
     - 3,241, 0
   * - Flat setup and hold (``scripts/check_flat_timing.py``)
     - +47.3, +4.0
     - +60.2, +4.8
   * - Flat skew at SS and FF
     - 57.6, 55.2
     - 60.5, 48.5
   * - Chain hops and row turns, worst hold and setup
     - +37.0, +622.8
     - +40.9, +623.2
   * - SLVT share, tile and top (``scripts/check_metrics.py``)
     - 1.06%, 5.85%
     - 1.08%, 5.83%

The router ended with 0 violations at both levels (tile 10,401, 1,273, 793,
23, 4, 4, 0, top 3,191, 475, 347, 3, 2, 2, 0). The tile's ECO stage inserted 3
hold buffers, and the top's found nothing to repair. Scan shifted every chain
of both final netlists (64 items), and the four-state reset check passed on the
RTL and both netlists.

The flat hold of +4.8 ps is a scan hop inside tile 0, from
``u_pipeline/s11_y0[14]`` to ``u_list/dwell_data[33]``. Paths that touch the
SRAMs rest on the kit's typical-only SRAM view with a 10% derate, so their
slacks are estimates, as are the SRAM share of the top's power and IR drop.

Not run: the flow's own IR estimate (``make top-ir``), which sign-off
supersedes.
