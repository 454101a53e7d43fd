timing-4: a setup repair on the global route's routes as laid
=============================================================

On ``full-11`` the worst paths run through a few nets that the global route, now without
overflow, lays round row A (*route-13*, *full-11*). The global route stage repairs setup once,
after its first route; its second round, on the routes as the incremental route and the antenna
repair laid them, repairs only slew, capacitance and hold. This trial adds a setup repair to the
second round.

Change
------

``runs/timing-4.patch`` on commit 6e747e7 (``flow/global_route.tcl`` only): ``repair_timing
-setup`` between the second round's ``repair_design`` and its hold repair. Run by ``make
global-route`` in a scratch clone at the flow's 4 threads, with synthesis to the trees taken
from ``full-11`` (make reported them unchanged), from about 03:52 to 05:15 beside ``full-11``'s
sign-off and release runs.

Result
------

The stage ran as on ``full-11`` to the second round: the first route and the first repair route
without overflow, the first setup repair from -4.569 to -1.736 ns, the antenna repair. The second
round's ``repair_design`` found 231 slew violations, 27 capacitance violations and 305 long wires
on the routes as laid, and put 394 buffers in 440 nets. Its new setup repair started from
-3.444 ns at ss (1,501 endpoints), with the worst endpoint the supervisor's configuration bank 1
``addr1[7]``, the same path as ``full-11``'s, and stopped the stage in its first iteration:

::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (199, 47) usage=65535 limit=3000
   Error: global_route.tcl, 66 GRT-0228

A usage of 65,535 on one edge reads as a counter gone below zero. The second round opens its
incremental route before its repairs, so that the router follows the cells that they change,
and the setup repair removes buffers as well as adding them; the first round repairs setup
before it opens its incremental route, and ran without the error on the same database. The
cause inside the router was not traced.

Decision
--------

Not adopted; the patch is kept. A setup repair on the routes as laid should follow the first
round's order: the repairs first, then ``global_route -start_incremental``, legalization and
the incremental route. Whether it recovers what the nets laid round row A cost is not known: the
ECO trial of *route-13* showed that buffering them after the detailed route does not.
