full-4: fourth full pass at 24%
===============================

The fourth full pass runs ``make signoff`` in a fresh clone of the repository, so every stage is
built from committed files and every stamp is written by make. Placement, clock trees and global
route ran at 4 threads and detailed route at 12. Against ``full-3`` it has the settings of
*route-7*: wire values per layer and corner fitted to ``full-3``'s extraction, repair margins of
20% on slew and capacitance, the clock port nets repaired with a 600 um wire limit, antenna
repair on the global route, and the detailed route capped at 20 iterations.

The clone was started at commit 3681a14 and brought forward twice before its tree stage ran; make
redid only the stages whose inputs had changed.

.. list-table::
   :header-rows: 1

   * - Commit
     - What changed
     - Stages redone
   * - 3681a14
     - fourth-pass settings
     - all (stopped in the tree stage)
   * - f55c8eb
     - port net repair with a 600 um limit (the tree builder's own option left it alone)
     - from the trees (stopped: ``cts: no register leaf on clk_core``)
   * - c3ffb39
     - port net repair after the SRAM clock pins join their leaves
     - from the trees

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - 64,319 cells, 26.5% of the macro-free core; clk_core -0.489 ns at ss on the fitted wire
       values (95 endpoints), against -0.063 ns on the LEF's values in ``full-3``
   * - clock trees
     - port repair 27 buffers on 18 nets; clock gate balancing put in 66 buffers on clk_core in
       three rounds; registers of clk_core at 3.83 to 5.10 ns at ss on placement estimates;
       clk_core -0.173 ns at ss after repair (16 endpoints)
   * - global route
     - 164 units of overflow before repair, most of it along row A's top edge near x 1,500 to
       1,600 um and at the south-west mouth of row A's middle gap; ``repair_design`` fixed 933
       nets; setup repair from -4.028 to -1.928 ns (1,063 cells resized, 335 buffers); hold
       repair from -0.964 ns (557 endpoints); antenna repair 2,073 violations to 7 in five rounds
       with 1,124 jumpers and 5,162 diodes; at the end clk_core -2.895 ns at ss (1,541
       endpoints), hold -0.353 ns at ss and -0.164 ns at ff; 70,424 cells, 29.9%

The setup that the repair cannot reach on the global route comes from the clock trees: on the
global route's estimates the clk_core registers arrive at 4.67 to 7.05 ns at ss, against 3.83 to
5.10 ns on placement estimates (*route-7*).

Detailed route
--------------

::

   iteration     0        1       2       3       4       5      6      7      8      9
   violations   106,170  72,666  68,697  25,290  12,044  7,801  5,529  4,536  4,076  3,303

   iteration     10     11     12     13     14   15
   violations    1,718  1,493  1,342  1,069  982  961

The route converges more slowly than ``full-3``'s (254 after 13 iterations there). The ninth to
fifteenth iterations took 6 to 20 minutes each, and the sixteenth 51 minutes for 21 violations,
almost all of it on one worker with the machine otherwise idle::

   [INFO DRT-0199]   Number of violations = 961.
   [INFO DRT-0267] cpu time = 00:55:37, elapsed time = 00:50:38, memory = 6519.00 (MB)

The seventeenth stood at 905 violations at 90% after 15 minutes and then ran on one worker
again. With three iterations left at that pace the route would have ended after the session,
with no time for sign-off, so the run was stopped 3 hours 31 minutes into the detailed route.
It left no routed database, and ``full-4`` has no sign-off figures. The remaining violations sit
in a few places that one worker rips up again and again; ``full-3``'s were at the south-west
mouth of row A's middle gap, beside filter bank 1's read-port pins.

What the pass did show is recorded in *route-7*: the fitted wire values let the repairs see the
slews and delays of the routed layout, the antenna repair on the global route works, and the
clock trees' spread on the global route comes from the trunk crossing the rows. The next pass
should start its detailed route early in a session and cap it by time as well as by iteration.
