Tile: two-stage BF16 adds and a one-hot read select
===================================================

The first routed tile (run t6-route, pipeline depth 13) missed setup at SS by
59.9 ps in sign-off, on 49 endpoints, all of them single-stage BF16 adds. The
global route of the same netlist had read -90.3 ps, and repair had already
made the worst path almost all SLVT::

   setup/func/SS: fail: -0.059946 ns (at least 0),
     eps2[8]$_DFF_P_/QN to u_pipeline/s3_sum_z[6]$_DFF_P_/D; 49 of 8436 endpoints miss

An add needs about 1,050 ps of logic against the 950 ps that a stage leaves
(Agnomen-FPA design review, R9). Every BF16 add of the pipeline was therefore
split over two stages (commit 66dbe5f): the first aligns and adds, the second
normalizes, rounds and selects the special cases. The pipeline depth rose from
13 to 16, which the package carries to the drain, the gate hold and the top's
settle count.

The next global route (run p16-grt, in ``build/fpa_tile_p16``) met the adds
but missed by 82.7 ps on stage 0, from the dwell slot counter through the slot
decoders and the 96 read-A multiplexers into the subtractors::

   -82.7 u_list/dwell_slot[0]$_SDFFE_PP0P_ u_pipeline/s0_mag_x[12]$_DFF_P_

The list chain now also keeps the slot as a one-hot select (commit e44f81f),
so read A has no decoder between the counter and its multiplexers. That run
(t6-sel) is the current tile.

.. list-table::
   :header-rows: 1

   * - Figure (SS setup, ps)
     - t6-route (P = 13)
     - p16-grt (P = 16)
     - t6-sel (P = 16, one-hot)
   * - Placed, ideal clock
     - -36.3
     - +83.7
     - +94.1
   * - After the tree and repair
     - -65.8
     - -3.6
     - +27.5
   * - Global route, before repair
     - -100.5
     - -82.7
     - +14.0
   * - Global route, after repair
     - -90.3
     - stopped
     - +14.0
   * - Cells after synthesis
     - 37,684
     - 32,574
     - 33,406

At global route, t6-sel has no overflow (M2 52%, M3 43%, M4 29%), 58.4%
utilization, 1.0% SLVT and hold slack of +25.2 ps at SS and +14.3 ps at FF.

Detailed routing of t6-sel was stopped in its ninth iteration because it was
not converging. The violation count at the end of iterations 0 to 7 was
11,797, 10,035, about 7,400, 3,959, about 2,200, 1,808, 1,421 and 1,165,
against 10,149, 1,277, 808, 7 and 0 for t6-route. The tree and hold repair
of t6-sel added 4,968 hold buffers (hold at SS read -59.5 ps before repair),
and the placement picture after global route shows the register-file region
packed solid. The own check had already measured that region at 91.7% peak
density after repair on t6-route, against the 80% limit. The next pass must
open the register-file region (a larger region or a density cap inside it)
and cut the hold repair (its margin, and the chain inputs' 4 ps minimum
delay) before routing again. Sign-off of t6-sel was therefore not run.
