full-9: the ninth pass, with leaf clones for slow clock sinks and fill beside padded cells
=========================================================================================

The ninth pass takes the flow of commit e04d42f, ``full-8``'s with the two changes of *cts-4*
(clones of the leaf buffer for slow clock sinks at the tree stage, and ``fill_1`` beside padded
cells at the route stage), through ``make global-route`` in a fresh clone at the flow's 4
threads. Synthesis, floorplan and placement were taken from ``full-8`` and the tree stage from
*cts-4*'s run; make reported all four unchanged. The global route stage ran beside a CI run and
a sign-off check, and took 1 hour 47 minutes.

.. list-table::
   :header-rows: 1

   * - Stage report
     - ``full-8``
     - ``full-9``
   * - clock trees, clk_core setup at ss
     - -0.219 ns, TNS -3.25, 44 endpoints
     - the same (the trees differ by three clock buffers)
   * - first global route's overflow (met1, met2, met3, met4)
     - 280 (44, 46, 95, 95)
     - 225 (39, 39, 76, 71)
   * - setup repair on the global route, start and end of its first round
     - -3.957 to -1.409 ns
     - -3.142 to -1.307 ns
   * - global route, clk_core setup at ss
     - -1.832 ns, TNS -600.00, 1,170 endpoints
     - -2.222 ns, TNS -644.32, 1,159 endpoints
   * - clk_core hold at ss and ff
     - +0.276 and +0.035 ns
     - +0.275 and +0.056 ns
   * - cells, utilization
     - 70,445, 30.5%
     - 70,636, 30.6%

The other four clocks meet setup and hold (clk_can hold +0.050 ns at ff). Three clock buffers
more at the tree stage changed the global route: its overflow falls from 280 to 225 units, and
the first setup repair ends 0.10 ns better, but the stage ends 0.39 ns worse, as the later
repairs and antenna rounds lay nets again. Which paths moved, the slew pins at the end of the
stage and the overflow after repair were not read.

Of the 255 units in the first global route's congestion report, 196 lie on tiles within 7 um of
bank 2's north and west edges (134) and bank 1's south and east edges (62), most of them tiles
that the macro covers and leaves without capacity. Those are the faces of row A's middle gap
that carry the banks' side pins (``csb0``, ``web0`` and ``addr0`` on bank 2's west side, ``csb1``
on bank 1's east side) and, on bank 2's top edge, port 0's data pins.

Detailed route
--------------

The clone was brought to commit 72dd80c, which changes only records, and ``make route`` ran at
the flow's 12 threads with make reporting every earlier stage unchanged and nothing else running.
The 15 iterations took 2 hours 14 minutes and ended with 669 violations, with 7.35 m of wire and
764,463 vias; the router's antenna check finds 221 nets.

::

   iteration     0        1       2       3       4      5      6      7      8      9
   violations   103,368  67,832  64,791  20,579  8,496  5,232  3,755  3,066  2,727  2,212

   iteration     10     11     12   13   14
   violations    1,561  1,144  996  751  669

Up to iteration 9 the count follows ``full-8``'s within 10%, and it falls more slowly from there.
Counted by the centre of each marker, 210 sit at the south-west mouth of row A's middle gap, 377
at bank 2's north-west corner and top edge, 48 at bank 1's north-east corner and 34 elsewhere,
against 163, 222, 40 and 9 on ``full-8``. The two flows differ by three clock buffers and the
``fill_1`` cells, so the spread between 434 and 669 is what the route at these three places does
with a small change of its input, not an effect of either change.

Sign-off
--------

``make final`` and ``make power-sources`` ran next, then the whole run (``signoff run
signoff/sennar_gfw.toml --record -j 10``) at commit 72dd80c beside ``make picture-routed``,
``make views`` and ``make own-checks``. It took 28 minutes and ends ``SIGNOFF FAIL sennar_gfw (not
signed off): 20 passed; failed: clocks; open: routing, antenna, drc, lvs, slack, electrical,
goals``. The clocks check passes every item on the layout and fails only on its pending row,
which ``full-8``'s three slow clk_can pins had put there and which is now taken out. The worst
paths are in ``runs/full-9-paths.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``full-8``
     - ``full-9``
   * - clocks
     - fails: 3 clock pins over 150 ps at tt (155.22 ps)
     - every item passes: worst clock pin 118.17 ps at tt
       (``g_can_rx[0].u_can_rx.u_fifo.storage[0][16]_reg/CLK``); port skew at most 0.492 ns at
       ss (clk_can, limit 0.75) and 0.225 ns on clk_core (limit 0.5)
   * - setup at ss, func
     - -1.821 ns, 960 endpoints, TNS -552.5 ns
     - -2.550 ns, 1,048 endpoints, TNS -608.4 ns (``free_slot_valid_reg`` to filter bank 3's
       ``addr1[1]``, an SRAM estimate); -2.161 ns into a register (``free_slot_valid_reg`` to
       ``u_filter.f1_bypass[0]_reg``)
   * - hold
     - met, worst +0.045 ns at ff
     - met in both modes at every corner, worst +0.041 ns at ff, +0.285 ns at ss
   * - recovery and removal, func
     - 6.691 ns; removal 0.356 ns at ss and 0.089 ns at ff
     - 7.098 ns at ss; removal 0.355 ns at ss and 0.090 ns at ff
       (``u_eth0.u_line_reset.released_reg`` to ``u_eth0.u_rx.u_stop_sync.stage1_reg``)
   * - slew at ss, tt, ff
     - 13, 0, 0 pins
     - 16, 0, 0 pins (worst ``wire2607/A`` 1.517 ns)
   * - capacitance
     - 1 pin at ss
     - 1 pin at ss (``_55296_/Y`` 139.4 fF against 137.3 fF)
   * - routing
     - 418 markers, 115 shorts
     - 653 markers (268 met1 shorts, 134 met1 spacing, 147 met2 shorts, 49 met2 spacing, 54 on
       met3 and met4, 1 mcon spacing), 195 shorts
   * - antenna
     - 233 nets
     - 221 nets
   * - drc
     - 126 markers, 1 npc.2
     - 167 markers (114 m1.2, 33 m2.2, 7 m3.2, 6 m1.7, 4 m1.1, 2 m2.7, 1 ct.2), no npc.2
   * - lvs
     - 26 shorts
     - 36 shorts, one joining VDD and VSS to each other and to a signal at ``_36528_``
       (1,425, 404 um)
   * - IR drop, VDD and VSS
     - 0.58% and 0.55%
     - 0.58% and 0.55%
   * - power at tt, workload run
     - 178.68 mW
     - 178.96 mW
   * - wire
     - 7.35 m
     - 7.35 m

Both changes did what they were made for. The slowest clock pin at tt falls from 155.22 ps to
118.17 ps, and the DRC deck finds no npc.2 marker. Every other failing class is worse than on
``full-8`` and lies in the same three places, following the route.

Own checks
----------

The hand-off views were built and their checks pass (pin table, SPEF at three corners, the six
standalone constraint files). The scan shift simulation through all eight chains, the four-state
runs, the supervision proof, the shift capture proof and the floorplan check pass (the last two
were run again on their own after ``make own-checks`` stopped at the clock tree check).

The clock tree check fails at ss in both modes::

   clk_core  func   ss_100C_1v60   13026   2.700   3.071   3.409   0.708  FAIL: skew over 0.7
   clk_can   func   ss_100C_1v60    2664   2.550   2.777   3.293   0.744  FAIL: skew over 0.7

The late clk_can sinks are the 18 leaves under ``clkbuf_4_5__f_clk_can``. Read on the ss SPEF,
that branch buffer drives 20 loads and 527 fF at 0.790 ns of slew, against 18 loads, 350 fF and
0.534 ns on ``full-8``, and its leaves come 0.2 ns later. The two extra loads are the leaf
clones that the tree stage made for the slow CAN sinks: they hang on the branch net, and the
route took that net to them and round the crowded tiles. The clone fixed its own sinks and
slowed the rest of the branch. On clk_core, the latest sink sits behind the clock gate of the
release list's place 10, whose net of four leaves grew from 184 fF to 319 fF on this route; no
clone is on that path. tt and ff pass for every clock (clk_core 0.392 and 0.241 ns).

Release run
-----------

``signoff run signoff/sennar_gfw.toml --release -j 8 --out build/signoff_release`` on the same
build, started once the recording run had written ``runs/signoff.csv``, took 27 minutes and ends
``SIGNOFF FAIL sennar_gfw (not signed off): 21 passed; failed: routing, antenna, drc, lvs, slack,
clocks, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults``. The record
check passes on all 17 of its items. Clocks fails there on the same stale pending row, and the
other seven are the open checks of the whole run, each on the pending list. Release 1.0
therefore goes out as not signed off. With the row taken out (commit 228347f), ``signoff run
signoff/sennar_gfw.toml --only clocks -j 4 --out build/signoff_clocks`` on the same build passes
34 of 34 items.

What went unchecked
-------------------

The ECO stage was not run on this layout. Power comes from the workload run at tt with the SRAMs'
power as the limits state it, and the SRAM timing views are typical only, so both are estimates.
Which placement or route difference made setup 0.73 ns worse than ``full-8`` was not traced
beyond the worst path, which starts at ``free_slot_valid_reg`` in place of ``u_eth1.hold_reg``.
