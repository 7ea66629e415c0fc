Top: leaves on the nearest branch, and the post-route ECO
========================================================

Run top-band is the top built on the views of tile run t6-band with the flow of
commit ``863051f``, 6 threads, from the synthesized netlist of top-final-2. It
differs from top-final-2 in the register trees and in the new ECO stage. The
clean run ``clean-1`` synthesized the top again from the same sources and came
out with a different layout (see its record).

Cause of the hold miss
----------------------

In top-final-2 one direct scan hop in the list buffer
(``u_list_buffer.read_data[48]`` QN to ``u_list_buffer.sram_write_data[85]``
SI) read +24.8 ps of hold at FF on the global routes and -1.4 ps once
extracted. Timed again on both databases, the hop lost 26.2 ps:

.. list-table::
   :header-rows: 1

   * - Part of the path at FF (ps)
     - Global route
     - Extracted
   * - Launch clock at CLK
     - 308.8
     - 277.8
   * - Data, CLK to SI
     - 72.3
     - 69.8
   * - Capture clock at CLK
     - 364.5
     - 354.1
   * - Reconvergence pessimism
     - -23.3
     - -20.4
   * - Slack
     - +24.8
     - -1.4

The shared trunk cancels against the reconvergence pessimism. The loss is on
the capture branch, 20.3 ps, of which 18.1 ps is one wire: the tree builder
hung four west leaves on ``clkbuf_3_4_0`` about 160 um away, while another
buffer of the same level stood beside them. Cell delays track each other from
the estimate to extraction, but that wire's delay did not, and the global-route
repair had been sized against the estimate. No clock cell moved between the
tree and the final layout. Of the 122 top hold endpoints under 10 ps once
extracted, 59 were captured by those four leaves.

Fix
---

Before the leaves are balanced, each leaf whose driver stands more than 60 um
away now moves to the nearest buffer of that driver's level. Seventeen west
leaves moved. Balancing then pads the other leaves to the latest one as before.

The post-route ECO stage (``5_3_eco``) timed the routed top on its extraction
and found nothing to repair::

   eco: routed setup 91.4 ps, hold 10.8 ps, hold margin 5.0 ps
   eco: nothing to repair

Results
-------

Figures come from the flow's own reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-final-2
     - top-band
   * - Hold buffers after global route
     - 3,414
     - 3,202
   * - Register clock spread at SS and FF, extracted (ps)
     - 52.4, 80.2
     - 34.5, 45.3
   * - Tile pin arrival at SS and spread (ps)
     - 189.4 to 197.2, 7.8
     - 189.7 to 195.9, 6.3
   * - Setup at SS and hold at FF, extracted in the flow (ps)
     - +70.7, -1.4
     - +91.4, +10.8
   * - Router violations by iteration
     - not recorded
     - 3,230, 460, 335, 9, 1, 1, 0

``scripts/check_flat_timing.py`` on the final netlists and the flow's SPEF of
t6-band and top-band passes all 82 items. Skew is 42.3 ps at SS and 50.5 ps at
FF, and the worst hold at FF is +3.6 ps, on a scan hop inside tile 0.
