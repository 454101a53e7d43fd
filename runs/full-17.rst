full-17: the present design from a clean checkout, routed with no violation; its ECO route stopped at 202 violations
====================================================================================================================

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

Pin access took 4 minutes. The route started at 09:18 with the cap of 40 iterations and was
stopped by the end of that session in its 15th iteration. The next session restarted ``make
final`` in the same clone at 13:36 (documents pulled to 9c0c9bb); make reported every stage to
the global route unchanged, so the route started again from the same global route database,
and its first iteration began at 13:44. Counts, with the minutes of the first session for
iterations 0 to 13 and of the second from 14 on:

::

   iteration   0        1       2       3       4       5      6      7      8      9
   violations  113,445  77,440  73,873  23,972  10,496  5,740  3,534  2,248  1,574  1,238
   minutes     16.3     17.9    15.7    20.0    10.8    7.6    5.0    4.2    7.3    10.9

   iteration   10     11     12     13    14    15    16    17    18    19    20
   violations  553    256    166    131   127   82    73    73    50    50    50
   minutes     10.7   11.1   12.2   9.3   9.0   7.9   2.8   3.1   1.2   1.7   1.8

   iteration   21    22    23    24    25    26    27    28
   violations  5     5     5     5     5     4     4     0
   minutes     7.0   0.2   0.7   0.3   1.7   0.2   0.1   4.9

Iterations 0 to 13 of the second session repeat the first's counts, and 0 to 9 repeat
``full-16``'s. ``[INFO DRT-0198] Complete detail routing.`` after iteration 28, at 17:07: no
violation, 3 hours 23 minutes and 20 hours 52 minutes of processor time for the 29 iterations,
7.36 m of wire and 768,824 vias. The first iteration kept 11 of the 12 threads busy; from the
tenth on an iteration keeps few workers busy (the twelfth used 17 minutes of processor time in
12 minutes), so those iterations are bound by the few regions where markers are left. The 21st,
a "stubborn tiles" iteration of the router's own schedule, took 50 to 5, as it took 63 to 7 on
``full-14``. The router's antenna check finds 235 nets (287 pins).

The routed layout
-----------------

.. image:: ../doc/images/layout_route_full17.png
   :width: 600
   :alt: full-17's routed layout at the route stage, before the ECO stage

The picture is the route stage's database, drawn by ``scripts/layout_picture.py`` from a DEF
that ``write_def`` wrote in an OpenROAD session of its own (``read_db`` of ``5_route.odb``); make
has no target for the route stage's picture, since ``make picture-routed`` draws the final one.

The ECO stage's first session extracted the routed layout at each corner and timed it (the
ECO's own timing with its extraction, not sign-off's):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - ss_100C_1v60
     - -2.589 (TNS -247.58, 455 endpoints)
     - +0.332
   * - func
     - tt_025C_1v80
     - +2.558
     - +0.118
   * - func
     - ff_n40C_1v95
     - +3.796
     - +0.051
   * - shift
     - ss, tt, ff
     - +11.817, +15.092, +16.329
     - +0.332, +0.118, +0.051

The shift step found no hold violation and changed nothing.

The project's clock tree check (``scripts/clock_tree_check.tcl``, at 18:22, with
``CLOCK_TREE_DB`` set to ``5_route.odb`` and ``CLOCK_TREE_SPEF`` to the ECO's three SPEF files
of that database) ends ``CLOCK_TREE FAIL``, on clk_core at ss in both modes:

::

   clk_core  func   ss_100C_1v60   13027   2.734   3.134   3.806   1.073  FAIL: insertion over 3.5
      at g_can_rx[3].u_can_rx.first_word[12]_reg/CLK; skew over 0.7
      (u_buffer.g_can[5].u_queue.g_entry[0].value[12]_reg/CLK to g_can_rx[3].u_can_rx.first_word[12]_reg/CLK)
   clk_core  func   tt_025C_1v80   13027   1.508   1.748   2.164   0.657  ok
   clk_core  func   ff_n40C_1v95   13027   0.994   1.148   1.404   0.410  ok
   clk_fab   func   ss_100C_1v60     275   3.079   3.398   3.708   0.629  ok
   clk_can   func   ss_100C_1v60    2664   2.189   2.514   2.677   0.488  ok

The other clocks pass at every corner (rx_clk0 0.035 ns and rx_clk1 0.081 ns of skew at ss). The
tree stage's estimates had put the latest register at 3.546 ns; on the extraction it arrives at
3.806 ns, a CAN receive register, while the mean is 3.134 ns. ``full-14``'s tree read 2.722 to
3.467 ns at ss.

A timing session of its own on the same database, ss library and SPEF with the functional
constraints (at 18:27) read every clk_core register's clock arrival and walked the drivers up
from the late ones. 685 of the 13,027 registers arrive later than 3.5 ns, and every one of them
hangs below one of hub S1's eleven zone buffers (``clkzone_S1_1`` to ``clkzone_S1_11``, 16 to 96
late registers each). Those ``clkbuf_16`` stand together at x 641 to 654 um, y 345 to 367 um in
the south band, and are driven straight from ``clkexpress_XS1`` at (1,404, 974) um in channel
AB: XS1's output arrives at 1.833 ns and the zone buffers' outputs at 3.162 to 3.285 ns, so that
one stage, across row A, costs 1.33 to 1.45 ns at ss. Below them the latest leaf,
``clkleaf_1138_clk_core`` at (1,027, 180) um, adds 0.52 ns to ``clkzone_S1_8``'s output. This is
the branch that the tree stage's balance already read late (``clkzone_S1_8_net`` at 3.536 ns,
*full-16*); a change to the trunk or the hub's place was not tried in this run. The router's antenna check finds 235 nets (287 pins), against 246 on ``full-14``.

The ECO stage
-------------

``make final`` went on into the ECO stage at 17:08. The shift step ended at 17:12. In the
functional step the skew step read clk_core's latest sink at 3.806 ns and 6,354 sinks earlier
than 3.106 ns, and stepped down 330 buffers, which took its skew on the extraction to 0.954 ns
(estimate for the resized buffers); the other clocks had no early sink. The step only slows
early subtrees and does not look at insertion delay, so here, with one late outlier, it slowed
half of the tree and left the latest sink where it was. Setup at ss then read -2.620 ns on 513
endpoints (-2.589 ns on 455 before), and the hold repair found 157 endpoints, worst -0.009 ns at
ff, and inserted 11 hold buffers. The step added 140 cells, resized 330 and left 743 nets without
wires, and its route session (with the 318 nets on reset and set pins stripped against
``DRT-1231``) started at 17:21:

::

   iteration   0      1      2    3    4    5    6    7    8    9    10   11   12   13   14
   violations  7,529  1,070  851  327  288  252  239  230  220  218  209  204  203  203  202

The count fell by one or two an iteration from the twelfth on, and the route was stopped at
18:55, in its 16th iteration, as not converging within the session; the ECO stage wrote no
database. Where the 202 markers lie was not read.

What was not run
----------------

The ECO stage's route to its end, the final stage and its GDS, the hand-off views, ``make
power-sources``, sign-off, the release run and the project's own checks on the layout (scan
trace, clock tree check on the final database, shift capture proof, floorplan check). Of the own
checks, ``make xcheck`` (four-state run on the RTL and on ``1_synth.v``: ``XCHECK PASS`` both) and
``make proof`` (``DONE (PASS, rc=0)``, k-induction) ran at 13:40 beside the route. From
synthesis to the end of the global route the pass takes 2 hours 31 minutes on this machine and
the detailed route 3 hours 23 minutes, so with the ECO stage and sign-off the pass is longer
than a working session. This run gives no final, signed-off figure.
