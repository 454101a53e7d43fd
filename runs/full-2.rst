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


Why the route stays congested
-----------------------------

The routed picture shows the cause. The logic sits in the middle of the die and the sides are
nearly empty: in the lowest 290 um of the south band the placed density is 4 to 5% over the
west 560 um and 0 to 28% over the east 560 um, but 49 to 61% in between, and the two middle
gaps of row A are full of cells and wires. Global placement packs cells to its target density
(``place_density`` 0.60), which was chosen at 44%, where the bands averaged 51%. With the core
at 24% the cells no longer need to spread, so the middle reaches the target and the crossing
wires of the middle converge on two gaps of row A. The next run lowers the target density
towards the bands' average; ``d24`` below is the first trial of it.

Shift-mode hold
---------------

The worst shift-mode hold paths are clock-domain crossings into synchronizers, for example
``u_eth1.u_rx.busy_reg/Q`` to ``u_eth1.u_rx.u_busy_sync.stage1_reg/D`` (-2.209 ns at tt, -1.421 ns
at ff). In shift mode all five clocks are one 25 MHz clock in phase, so the functional D paths
between domains are timed, and the scan flops' Liberty hold checks on D do not depend on the
scan enable that selects SCD. These paths carry no data in shift, but they are timed against
the difference between two trees' insertion delays. This is the path class behind the -3.403 ns
of ``full-1``. A repair in shift mode would put hold buffers on functional crossings; the fix
belongs in the shift constraints instead (the crossings' D inputs are not captured while
``scan_en`` is high), and it needs its written reason and a check. Not done in this pass.

Sign-off
--------

The whole ``signoff run`` on this layout (figures recorded in ``runs/signoff.csv``) ends SIGNOFF
OPEN: 21 checks pass, among them the bench, gate-level simulation, equivalence, rtl (which now
proves every register and macro input), structure, crossings, placement, macros, grid, power
(169.68 mW at tt) and IR drop (0.58% on VDD, 0.55% on VSS); routing, antenna, drc, lvs, slack,
clocks, electrical and goals are open, each with its row in ``signoff/pending``. The release
run (``signoff run --release`` on the same build) ends SIGNOFF FAIL on the same eight checks,
since the release bars allow nothing open.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-1`` (32%)
     - ``full-2`` (24%)
   * - global overflow after the trees
     - 13,400
     - 5,412
   * - router violations at the end
     - 164,818 (two iterations)
     - 85,957 (four iterations)
   * - KLayout deck markers
     - 30,747
     - 16,023
   * - LVS shorts
     - 1,232
     - 1,025
   * - antenna nets
     - 1,630
     - 1,675
   * - setup at ss (func)
     - -14.178 ns
     - -14.34 ns
   * - rtl check
     - 12 registers and 12 macro inputs unproved
     - pass

Not run on this layout: the ECO stage, the hand-off views and the scan shift simulation.
