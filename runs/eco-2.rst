eco-2: the ECO stage as an incremental route
=============================================

The ECO stage was reworked along the ECO round in the sign-off tool's closing notes (section
"ECOs (seen on sky130hd)") and tried again on ``full-3``'s routed database (``5_route.odb``, 927
router violations, no antenna repair) with ``full-3``'s sign-off SPEF files, in a scratch folder
at 4 threads. The scan shift change routed to the end in one attempt, with 1,041 violations
left. The functional change left 28% of the nets to route again, and its detailed route was
stopped with 39,468 violations after five iterations.

What changed
------------

The repair now runs inside an incremental global route in both steps: the fillers go, then
``global_route -start_incremental``, the repair, legalization with every unchanged cell locked,
``odb::dbWire_destroy`` on the nets whose pins changed or moved, and ``-end_incremental``. The
full global route of ``eco-1`` is gone, and with it the guide file.

The detailed route, the antenna check, the fill and ``global_connect`` run in an openroad session
of their own, which reads the database that the functional step writes after its global route
(``5_3_eco_grt.odb``). In ``eco-1`` a retry after ``DRT-1231`` in the same session kept the
stopped attempt's half-routed state, and each attempt started worse than the last. A retry now
starts a fresh session from the same database, with the nets named by ``DRT-1231`` stripped as
well.

Every ``DRT-1231`` seen on ``full-3`` was on the ``RESET_B`` pin of an ``sdfrtp_1`` flop. That
li1 pin is 3.73 um long, and 3,733 of the design's 5,899 reset and set pins cross a global-route
tile line, where the router's worker boundaries fall. The old wire lands on one end of the pin
and the new session's access points lie on the other, beyond the boundary. The stage therefore
strips every net on a reset or set pin (314 nets, 157 of them not already touched by the
functional repair) before the first attempt and routes them again from their old guides. Neither route below met ``DRT-1231`` after that, against six
attempts for the same shift change in ``eco-1``.

Nets that keep their wires still lose their guides before the route, as in ``eco-1``. The
antenna repair rounds were taken out, since ``full-3`` itself carries 1,860 unrepaired nets and
a repair there costs a second detailed route of the whole design. The check stays and its count
is printed. Fill now goes in after the route.

Scan shift change
-----------------

The shift step added 286 hold buffers on scan data inputs (``RSZ-0032`` reports 67) and left
their 572 nets without wires. Its database was routed with the stage's own route procedure::

   eco: route attempt 1, 314 untouched nets lose their wires, log in 5_3_eco_route_1.log
   eco: 61987 nets keep their wires and lose their guides
   eco: detailed route took 865 s
   eco: 1861 nets over the antenna rules
   eco: route attempt 1 ended with 1041 violations

The router's count went 6,266, 1,701, 1,479, 1,133, 1,071 and then slowly down to 1,041 after
the eleventh iteration, against 927 in ``full-3``. Most of the 114 new ones are met1 shorts (522
against 425). The wire length grew from 7,022,295 to 7,024,437 um.

Functional change
-----------------

The functional repair is as large as in ``eco-1`` (same numbers to the cell): 2,266 cells added,
6,176 resized, and 18,107 nets (28%) left without wires. The incremental global route of those
nets took 36 minutes and gave them 548,913 guides, against 365,786 from ``eco-1``'s full global
route and 747,147 for the whole of ``full-3``'s first route, since it steers round the existing
wires. The first route iteration then ended with 187,764 violations after 24 minutes::

   [INFO DRT-0199]   Number of violations = 187764.
   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        3      0  10153      0   3758      0   1982      0   2117
   Short                2      4  50231    485  40599   1402  32389   1026  18324

That is twice the first iteration of ``full-3``'s route from scratch (93,471). In the first
three iterations the router does not move the 46,299 nets that keep their wires, so the new
wires are pressed into what those leave, mostly as shorts. The first attempt was stopped early
in the second iteration, and the route sessions were then run again on the same database
(``5_3_eco_grt.odb``). That run repeated the first iteration exactly and went on:

.. list-table:: Functional route at 4 threads against ``full-3``'s first route at 12
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - ECO route
     - 187,764
     - 83,405
     - 71,154
     - 47,633
     - 39,468
   * - ``full-3``
     - 93,471
     - 62,083
     - 58,290
     - 18,438
     - 7,566

Each iteration took 14 to 26 minutes here. From the fourth on, the router may move the old
wires too, but it cleared a third of what was left in the fourth and a sixth in the fifth,
where ``full-3``'s route cleared two thirds and three fifths. The run was stopped in the sixth
iteration, 1 hour 44 minutes after it started. At that rate the cap of 11 iterations would have
left well over 10,000 violations.

Results
-------

.. list-table:: Slack from the stage's summary lines (ns, failing endpoints in brackets)
   :header-rows: 1

   * - Mode and check
     - Before (``full-3`` SPEF)
     - After the repair (estimate)
     - After route and extraction
   * - shift, setup at ss
     - 12.704
     - 12.704
     - 12.709
   * - shift, hold at ss / tt / ff
     - -0.344 (75) / -0.188 (154) / -0.122 (176)
     - 0.146 / 0.051 / 0.050
     - 0.148 / 0.051 / 0.050
   * - func, setup at ss
     - -7.491 (3,282)
     - -3.313 (875)
     - not routed
   * - func, hold at ss / ff
     - -0.376 (248) / -0.124 (263)
     - 0.091 / 0.050
     - not routed

The functional figures after the repair are optimistic, because the nets that the repair made
carry no parasitics until they are extracted (``EST-0027``). On the routed shift change the
functional slack is close to where it was, with setup at -7.482 ns (-7.491 before) and hold at
-0.394 and -0.124 ns (-0.376 and -0.124 before).

.. list-table:: Run times at 4 threads
   :header-rows: 1

   * - Step
     - Time
   * - shift step: reading and SPEF, slack, hold repair, legalization and global route
     - 44 s, 46 s, 26 s, 7 s (2 min 7 s in all)
   * - functional step: reading and slack, ``repair_design``, setup repair, hold repair
     - 89 s, 26 s, 538 s, 23 s
   * - functional step: legalization, incremental global route
     - 8 s, 2,138 s
   * - route of the shift change: pin access and 11 iterations, antenna check, fill
     - 865 s (pin access 3.5 min), 21 s, 8 s
   * - extraction at three corners, side by side
     - 66 s
   * - route of the functional change: pin access, iterations 0 to 4
     - 4 min, then 26, 17, 14, 21 and 19 min (stopped in iteration 5)

What failed or went unchecked
-----------------------------

The functional route did not converge, so the functional slack after routing, the antenna count
on that result, the fill and the shift check of it are missing. A change that leaves 28% of the nets
without wires is close to a new route, and the incremental round pays only for small changes
such as the shift step's. The functional slack on ``full-3`` is for the global route stage to
recover.

The stage was run step by step from a script with ``BUILD_DIR`` and ``ECO_THREADS=4``, not by
``make eco``. The shift change was routed by a scratch script that calls the stage's route
procedure on the shift step's database, and ``eco_shift_check.tcl`` was run on its result.
The 314 reset nets were routed again, and their recovery and removal slack after that was not
checked. The antenna check found 1,861 nets (2,732 pins) after the shift route, one more than
``full-3`` itself, since nothing repairs them.
