full-2: second full pass at 24%
================================

The second full pass runs the committed flow of commit c29e5c9 from synthesis to GDS
through ``make``, which wrote every stamp, with placement, clock trees and global route at 4
threads and detailed route at 12. The netlist carries the synthesis fix for the rtl check and
the clock monitor change of commit 2f610f6. The core is sized for 24% (``route-5``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - 58,876 cells, 23.8% of the macro-free core (810,784 of 3,405,523 um2), clk_core -0.090 ns
       at ss on estimated wires; floorplan check passes with utilization pending
   * - clock trees
     - every clock met on estimated wires after repair (clk_core setup 0.000, hold 0.051 ns at ff)
   * - global route
     - 5,412 units of overflow (met1 2,482, met2 1,121, met3 1,594, met4 215), 8.43 m of wire,
       4 minutes; clk_core setup -2.434 ns at ss on its parasitics (757 endpoints), hold
       -0.022 ns at ff (13 endpoints)

What was taken out on the way, each after it was seen not to finish:

- A spacing rule on the clock tree nets. With it on the 616 nets that drive tree buffers, the
  router turned it off net by net (``GRT-0273 Disabled NDR (to reduce congestion)``) and ran
  its overflow iterations again each time; it had not finished after 40 minutes. On the root
  nets alone it did the same for 20 minutes.
- Timing repair on the global route. ``repair_design`` sat at its first line (64,033 nets
  remaining) for 6 minutes.
- Antenna repair. ``repair_antennas`` found 2,408 violations and inserted 957 jumpers and 7,036
  diodes, and the reroute of their nets had not ended after 12 minutes.

Detailed route
--------------

The detailed router ran four iterations (``-droute_end_iter 3``) at 12 threads::

   [INFO DRT-0199]   Number of violations = 165623.     (iteration 0, 19 minutes)
   [INFO DRT-0199]   Number of violations = 134732.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 126059.     (iteration 2)
   [INFO DRT-0199]   Number of violations = 85957.      (iteration 3, 24 minutes)
   [INFO ANT-0002] Found 1675 net violations.
   [INFO ANT-0001] Found 2415 pin violations.

The whole detailed route took 62 minutes.
The route does not converge: the violations sit where the global route overflowed, over and
beside row A and in the middle of the south band, and each iteration clears a few percent.

