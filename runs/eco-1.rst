eco-1: the ECO stage on a routed database
=========================================

The ECO stage (``make eco``) had never run its detailed route. It ran here in a scratch folder at
4 threads on ``full-3``'s routed database (``5_route.odb``, 927 router violations), with
``full-3``'s sign-off SPEF files as its parasitics. Neither functional run finished; one shorter
run routed the shift step's hold change to the end.

What the repair does
--------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - shift step, hold repair in scan shift
     - 286 hold buffers; shift hold at ss from -0.344 to 0.146 ns on the estimate, and 0.144,
       0.050 and 0.050 ns at ss, tt and ff after its route and extraction
   * - functional slack read from the SPEF
     - setup -7.491 ns at ss (3,282 endpoints), hold -0.376 ns at ss and -0.124 ns at ff, equal
       to sign-off's
   * - ``repair_design``
     - 5,276 slew and 479 capacitance misses, 4,526 cells resized, 1,853 buffers
   * - ``repair_timing -setup``
     - 2,390 endpoints, -6.52 to -3.31 ns on the estimate (``RSZ-0062``), 3,857 cells resized,
       174 cloned
   * - ``repair_timing -hold``
     - 707 endpoints, 235 buffers
   * - after the repair
     - 2,266 cells added and 6,176 resized; 18,107 nets (28%) without wires

The repair sees what sign-off sees, but on ``full-3`` it has to change so much that its route is
close to a new one.

Why the detailed route routed everything again
----------------------------------------------

The router counts a net as routed only if it had wires when that session's router first read the
database, and its first iterations then leave such nets alone. In the route stage the router
first read the unrouted global-route database, so a second ``detailed_route`` in that session
(after ``repair_antennas`` in ``full-3``) rerouted every net. This was read from the behaviour
here and the router's source, and the same-session case was not run again.

A fresh session that reads a routed database keeps the wires, but the nets' global-route guides
must go as well: with them, track assignment laid 424,967 vertical pieces (354,910 in
``full-3``'s first route) over the existing wires, and the first iteration stood at 41,330
violations at 30% when it was stopped. With the guides cleared on every net that keeps its
wires, the shift step's 572 changed nets read 4,815 guides and the first iteration stood at 544
violations at 30%.

DRT-1231
--------

Each ECO route then stopped with ``DRT-1231`` (a pin without an access point) on the
``RESET_B`` pin of an ``sdfrtp_1`` flop on a reset fanout net that the ECO had not touched. For
three such pins the pin straddles a boundary of the router's 48.3 um windows: the old wire lands
on one side and every access point of the new session on the other. Fill placed before the
route did not change it, and each later iteration, with shifted windows, found new pins. The
stage strips such a net, restores its guides from the guide file written before the route and
routes again without a second pin access. On the shift change that took 6 attempts and 8 nets,
the first iteration ending at 5,079, 6,897 and 8,504 violations over attempts 4 to 6, and the
route ended with 7,294 violations (3,422 met1 shorts) against 927 before it, after 22.5 minutes.
The functional run reached ``DRT-1231`` at about 70% of its first iteration, with 51,095
violations at 60%, and was stopped.

State of the stage
------------------

The scripts now clear the guides of wired nets, retry after ``DRT-1231`` up to 12 times, extract
each corner in a session of its own (three side by side, about 30 s; a missing database ends it
with ``eco: extraction failed``), route with one full ``global_route`` in place of the
incremental one (it keeps every wire, 25 s, against 30 minutes incremental for 18,107 nets), and
route before the fill and the antenna rounds. Not run to the end: the functional route, the
antenna rounds (their code has not executed), the fill, the extraction after the functional
route and the final shift check. The stage stays out of the chain to the final database.

Three ways on are open: a retry in a fresh session each time, so that no state grows between
attempts; giving the ECO the route stage's pin access, so that the old wires match it; or, for
an ECO that touches a quarter of the nets, a full reroute from guides, which may cost no more.
