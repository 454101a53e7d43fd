full-12: the twelfth pass, with a second setup repair on the global route
=========================================================================

The twelfth pass takes the flow of commit a70bb7b through the route, final and sign-off stages.
It differs from ``full-11``'s flow in one line of the global route stage: a second setup repair
on the routes as laid, ahead of the incremental route in which slew and hold are repaired again
(*timing-4*). Synthesis, floorplan, placement and the trees are ``full-10``'s; the global route
stage is the one judged in *timing-4* (commit 576cb65 with ``runs/timing-4-order.patch``, whose
``flow/global_route.tcl`` is a70bb7b's byte for byte), and make reported every stage up to it
unchanged from the stamps that it had written. The detailed route and every later stage ran
through make at the flow's pinned threads (12 for the detailed route).

Route
-----

The global route stage ended without overflow after each of its routes, with clk_core at
-2.129 ns at ss (TNS -619.0 ns, 1,043 endpoints) and hold +0.019 ns at ff, 70,760 cells at 30.7%
(*timing-4*). ``make route`` (06:12 to 07:31) ran the detailed route's 20 iterations in 1 hour 17
minutes, against 1 hour 54 minutes on ``full-11``, and ended with 63 violations, 7.38 m of wire
and 762,273 vias; the router's antenna check finds 246 nets.

::

   iteration     0        1       2       3       4      5      6      7      8      9
   full-11      111,613  74,859  70,833  23,024  8,996  4,856  2,978  2,328  1,737  1,359
   full-12      110,885  74,994  71,665  22,046  9,004  4,786  3,254  2,290  1,681  1,227

   iteration     10     11   12   13   14   15   16   17   18   19
   full-11      773    491  346  331  301  283  269  688  166  112
   full-12      596    404  285  250  148  141  108  108  65   63

61 of the 63 sit at the south-west mouth of row A's middle gap (x 1,220 to 1,312 um, y 208 to
274 um), all on met1 (60 metal spacing, 3 shorts in all). Each marker there lies on the pins of
an ``a222oi_1`` (56) or an ``a22oi_1`` (6, inside the same cluster), read by instance boxes on
the routed database. The box holds 79 of the design's 1,632 ``a222oi_1``. The other two markers
are at (1,607, 919 um), a short between VSS and ``_09871_`` at a ``clkbuf_16``, and (1,312, 246
um).

Sign-off
--------

``make final`` and ``make power-sources``, then the whole run (``signoff run
signoff/sennar_gfw.toml --record -j 10``) at commit a70bb7b beside ``make picture-routed``,
``make views`` and ``make -k own-checks``, from 07:31 to 07:59 (28 minutes). It ends ``SIGNOFF
OPEN sennar_gfw (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack,
electrical, goals``, the same seven checks as on ``full-11``. The worst paths are in
``runs/full-12-paths.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``full-11``
     - ``full-12``
   * - routing
     - 111 markers (72 met1 spacing, 32 met1 shorts, 4 met2 spacing, 3 met2 shorts), 14 shorts
     - 62 markers (60 met1 spacing, 2 met1 shorts), 2 shorts
   * - drc
     - 65 markers (61 m1.2, 4 m2.2)
     - 49 markers, all m1.2, at the mouth
   * - lvs
     - 11 shorts, VDD with ``net540_fanout_0_589_net``
     - 2 shorts: VSS with ``_09871_`` (the router's marker at 1,607, 919 um) and ``pay_data[48]``
       with ``_07007_`` at the mouth; no VDD to VSS short; the other 10 of 11 items pass
   * - antenna
     - 243 nets
     - 246 nets (``_04135_`` at ratio 846.06 against 400 on met3 among them)
   * - setup at ss, func
     - -3.313 ns, 1,370 endpoints, TNS -1,010 ns; -2.543 ns into a register
     - -1.940 ns, 945 of 38,627 endpoints, TNS -509.9 ns
       (``g_can_rx[3].u_can_rx.u_fifo.rd_data[19]_reg`` to filter bank 3's ``addr1[3]``, an
       SRAM estimate); -1.844 ns on the worst path into a register (the same start to
       ``u_buffer.u_slots.free_map[58]_reg``); setup met at tt (+2.390 ns) and ff
   * - hold
     - met, worst +0.024 ns at ff
     - met in both modes at every corner, worst +0.025 ns at ff
       (``u_buffer.g_can[1].u_queue.g_entry[4].value[3]_reg`` to ``incoming[3]_reg``), +0.276 ns
       at ss
   * - recovery and removal, func
     - recovery 6.847 ns; removal 0.381 ns at ss and 0.098 ns at ff
     - recovery 6.903 ns at ss; removal 0.376 ns at ss and 0.096 ns at ff
       (``u_eth0.u_line_reset.released_reg`` to ``u_eth0.u_rx.u_stop_sync.stage1_reg``)
   * - slew
     - 18 pins at ss, 5 at tt, 3 at ff (worst 2.801 ns)
     - 7 pins at ss in both modes, none at tt or ff (worst ``_69168_/D`` at 1.138 ns against 1)
   * - capacitance, fanout
     - none
     - none
   * - clocks
     - passes 34 of 34 (worst clock pin 118.65 ps at tt)
     - passes 34 of 34: worst clock pin 115.73 ps at tt; port skew at ss 0.178 ns on clk_core,
       0.376 ns on clk_can, 0.345 ns on clk_fab
   * - IR drop, VDD and VSS
     - 0.58% and 0.56%
     - 0.58% and 0.56%
   * - power at tt, workload run
     - 179.28 mW
     - 179.22 mW
   * - wire
     - 7.39 m
     - 7.38 m

The second setup repair takes setup at ss from -3.313 to -1.940 ns and the failing endpoints
from 1,370 to 945, and the slew misses to 7 pins at ss alone: the nets laid round row A are
repaired after they are laid. The router's markers fall by 44%, the shorts from 14 to 2, and
what is left sits at the ``a222oi_1`` cluster at the mouth; the next pass spreads those cells
(*full-13*).

Own checks
----------

The hand-off views were built and their checks pass. The scan chain trace and the scan shift
simulation, the four-state runs, the supervision proof, the shift capture proof and the
floorplan check pass. The project's clock tree check fails on clk_core at ss in both modes, on
skew, as on ``full-11`` (same tree):

::

   domain    mode   corner         sinks  min_ns mean_ns  max_ns skew_ns  result
   clk_core  func   ss_100C_1v60   13026   2.722   3.129   3.467   0.745  FAIL: skew over 0.7
   clk_fab   func   ss_100C_1v60     275   3.263   3.626   3.856   0.592  ok
   clk_can   func   ss_100C_1v60    2664   2.507   2.759   3.154   0.647  ok
   rx_clk0   func   ss_100C_1v60     353   2.277   2.311   2.336   0.059  ok
   rx_clk1   func   ss_100C_1v60     353   2.341   2.371   2.414   0.073  ok

The earliest sink is ``u_buffer.g_can[5].u_queue.g_entry[5].value[3]_reg`` and the latest
``u_buffer.u_release.g_place[9].value_desc[48]_reg``, the same pair as on ``full-11``. tt and
ff pass (0.421 and 0.255 ns).

Release run
-----------

``signoff run signoff/sennar_gfw.toml --release -j 8 --out build/signoff_release`` on the same
build, from 07:59 to 08:28 (28 minutes), beside a route trial (3 threads, *route-14*) and the next
pass's global route (4 threads). It ends ``SIGNOFF FAIL sennar_gfw (not signed off): 22 passed;
failed: routing, antenna, drc, lvs, slack, electrical, goals``, with the record check passing 17
of 17 figures against ``runs/signoff.csv``.
