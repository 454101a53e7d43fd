full-17: the present design from a clean checkout on a new machine, in detailed route at landing
================================================================================================

``full-17`` builds the present design again from a clean checkout, because the machine that held
``full-16``'s build was replaced and its global route database went with it. It also times the
global route stage step by step, which ``full-16`` could not do.

What was run
------------

A fresh clone at 05d3a3c, with its build link to a folder under ``/var/cache``, ran ``make final``
from 06:46 at the flow's pinned thread counts (4, and 12 for the detailed route), alone on the
machine. Since 2b8b36d only documents have changed, so every stage has ``full-16``'s inputs.
A loop wrote the time and the last line of the running stage's log every 30 seconds; the times
of the global route stage's steps below come from it, to about half a minute.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - clk_core setup at ss (ns)
     - Failing endpoints
     - Utilization
   * - synthesis, floorplan
     - 06:48
     - not timed
     - not timed
     - not measured
   * - placement
     - 07:09
     - -1.059 (TNS -16.27)
     - 104
     - 26.7%, 64,875 cells
   * - clock trees
     - 07:39
     - -0.423 (TNS -3.85)
     - 17
     - 29.0%, 68,693 cells
   * - global route
     - 09:16
     - -2.477 (TNS -253.70)
     - 548
     - 30.6%, 70,900 cells, no overflow

``1_synth.v`` has the SHA-256
20a75cf93216f7b1f723c8493aa2e834645700fcc5efdeddfd7f45102d3e296d. Every figure that ``full-16`` recorded for these
stages repeats, hold included (+0.054 ns at ff after the global route), and so do the tree
stage's derived places and balance rounds. ``full-16``'s detailed route counts repeat too
(below), so the two runs are taken to have the same global route database; the two files were
not compared, since the first is gone.

The global route stage
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Result
   * - first global route
     - 07:33
     - 07:45
     - no overflow after 27 rip-up rounds (10 min 40 s by the router's count)
   * - ``repair_design``
     - 07:46
     - 07:59
     - 2,189 slew, 110 capacitance and 738 long-wire violations; 1,557 buffers in 1,274 nets
   * - first setup repair
     - 08:00
     - 08:46
     - -3.067 ns on 1,378 endpoints to -2.162 ns on 568 (297 buffers, 1,436 cells sized up)
   * - hold repair, incremental route, antenna repair
     - 08:47
     - 08:53
     - 46 hold buffers; antennas 2,164 to 10 in five rounds (1,192 jumpers, 4,822 diodes)
   * - second setup repair
     - 08:53
     - 09:05
     - -2.849 ns on 895 endpoints to -2.255 ns on 553
   * - ``repair_design``, hold, incremental route, antenna repair
     - 09:07
     - 09:17
     - 383 buffers in 431 nets; 5 hold buffers; antennas 99 to 10
   * - stage end
     -
     - 09:17
     - -2.477 ns on 548 endpoints

The stage took 1 hour 44 minutes; the first setup repair alone took 46 minutes, and the first
``repair_design`` 14. The one processor reading taken during the setup repair showed it on about
1.5 cores. The first ``repair_design`` on the global route's parasitics finds 2,189 slew misses
after the tree stage's repair on placement's estimates; where those nets run was not read.

Detailed route
--------------

Pin access took 4 minutes. The route started at 09:18 with the cap of 40 iterations:

::

   iteration   0        1       2       3       4       5      6      7      8      9
   violations  113,445  77,440  73,873  23,972  10,496  5,740  3,534  2,248  1,574  1,238
   minutes     16.3     17.9    15.7    20.0    10.8    7.6    5.0    4.2    7.3    10.9

   iteration   10     11     12     13
   violations  553    256    166    131
   minutes     10.7   11.1   12.2   9.3

Iterations 0 to 9 repeat ``full-16``'s counts. The first iteration used 3 hours 2 minutes of
processor time in 16 minutes, 11 of the 12 threads busy all along. From the tenth on, an
iteration keeps few workers busy: the twelfth used 17 minutes of processor time in 12 minutes,
so those iterations are bound by the few regions where markers are left, not by the number of
cores. The project landed with the route in its 15th iteration and 131 violations after
the 14th. On ``full-14``'s global route of the RTL before the packer change, 28 iterations took
1 hour 27 minutes in all on the machine of that time, and the iterations from 63 violations down
took about 2 minutes each.

What was not run
----------------

The rest of the detailed route, the ECO stage, the final stage, the hand-off views, sign-off,
the release run and the project's own checks on the layout. From synthesis to the end of the
global route the pass took 2 hours 31 minutes, and the detailed route's first fourteen
iterations took 2 hours 45 minutes with 131 violations left, so the pass does not reach a routed
layout within one working session on this machine, and a replaced machine loses whatever a
session's pass has built. This run gives no routed, extracted or signed-off figure.
