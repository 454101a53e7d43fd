full-3: third full pass at 24%
==============================

The third full pass runs ``make signoff`` in a fresh clone of the repository, so every stage is
built from committed files and every stamp is written by make. Placement, clock trees and global
route ran at 4 threads and detailed route at 12. The settings come from the trials of
``route-6``: target density 0.40, each macro row's top edge 0.4 um above a global-route tile line,
``clkbuf_8`` and ``clkbuf_16`` tree buffers with the clock gate balancing, timing repair at global
route, and antenna repair after detailed routing.

The clone was started at commit 6fdab84 and brought forward to each of the commits below, and make
redid only the stages whose inputs had changed. Placement has been the same since 6fdab84, the
trees and the global route since 0d8cec6.

.. list-table::
   :header-rows: 1

   * - Commit
     - What changed
     - Stages redone
   * - 6fdab84
     - third-pass settings
     - all
   * - c247b4c
     - clock gate balancing
     - from the trees
   * - 3dea11d
     - incremental routes after repair may end congested (they stopped with ``GRT-0232``)
     - global route
   * - 0d8cec6
     - antenna repair moved after detailed routing (its incremental route stopped with
       ``GRT-0232`` after 12 minutes and 8,131 diodes); one incremental route for both repairs
     - global route
   * - 3e228a9
     - detailed route capped at 13 iterations, two antenna rounds of 5
     - detailed route
   * - cae80ec
     - detailed route capped at 10 iterations, no antenna rounds, ECO stage out of the chain
     - from the detailed route

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - 59,318 cells, 24.0% of the macro-free core; band densities south 29.7%, row A's gaps
       35.1%, channel AB 28.6%; clk_core -0.063 ns at ss on estimated wires (5 endpoints)
   * - clock trees
     - 62,310 cells, 25.6%; clock gate balancing put in 79 buffers on clk_core in two rounds
       (56 and 23 gates); every clock met on estimated wires (clk_core setup 0.001 ns, hold
       0.051 ns at ff)
   * - global route
     - 85 units of overflow (met1 12, met2 6, met3 39, met4 28; 5,412 in ``full-2``), 8.57 m of
       wire; after the repair, clk_core setup -0.165 ns at ss (3 endpoints), hold met

Detailed route
--------------

The first detailed route, with the cap at 30 iterations, came down steadily::

   iteration     0       1       2       3      4      5      6      7      8    9   10   11   12
   violations   93,471  62,083  58,290  18,438  7,566  3,869  2,358  1,619  1,319  927  507  311  254

The first iteration took about 6 minutes at 12 threads, and the whole 13 iterations 75 minutes.
From the ninth on, each iteration took 5 to 7 minutes and cleared a fifth to a third of what was
left, because the remaining violations sit in few places and keep few threads busy. The 254 left
after the thirteenth were met1 spacing (143) and shorts (90) and a few on met2 and met3. At that
rate the cap of 30 would have ended near 06:45, and each of the antenna rounds that follow would
have run its own 30 iterations on the same stubborn violations. The run was stopped and the stage
capped at 13 iterations, with two antenna rounds of 5 iterations each, and the ECO stage joined the
chain to take up what was left.

The second detailed route (commit 3e228a9) repeated the first exactly, thread count and all
(93,471 after the first iteration, 254 after the thirteenth). ``check_antennas`` then found 1,860
nets and 2,731 pins over the antenna rules, and ``repair_antennas`` put in 7,166 diodes. The
``detailed_route`` that followed in the same session did not route around the changes: it read
the guides again, redid pin access and track assignment, and its first iteration ended at 90%
with 103,239 violations, more than the first route's. Two such rounds and the ECO stage's own
route would have left thousands of violations and ended after the session, so the run was
stopped again. The route stage now ends after 10 iterations (927 violations in the first route),
counts the antenna violations without repairing them, and the ECO stage is out of the chain.
Antenna repair has to come back on the global route, where ``repair_antennas -allow_congestion``
lets its incremental route end with the overflow that is left (the option was missed when it
stopped with ``GRT-0232``). A trial on this pass's global-route database, at 3 threads, shows it
works there: in 2.5 minutes and five rounds it took the router's count from 2,659 antenna
violations to 11, with 1,670 jumpers and 8,440 diodes::

   [INFO GRT-0012] Found 2659 antenna violations.
   [INFO GRT-0302] Inserted 1513 jumpers for 1247 nets.
   [INFO GRT-0015] Inserted 7678 diodes.
   [INFO GRT-0012] Found 220 antenna violations.
   ...
   [INFO GRT-0012] Found 13 antenna violations.
   [INFO GRT-0015] Inserted 87 diodes.

Whether the detailed route converges as well with those cells in place is not known; it was not
run in this session.
