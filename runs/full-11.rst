full-11: the eleventh pass, with a global route that leaves no overflow
=======================================================================

The eleventh pass takes the flow of commit 6e747e7 through the whole chain in a fresh clone. It
differs from ``full-10``'s only in the route: every global route of the stage may run up to 100
rip-up rounds in place of 10, and the detailed route up to 20 iterations in place of 15
(*route-13*, which finds why the two hot spots beside row A's middle gap stayed). Synthesis,
floorplan, placement and the trees are ``full-10``'s: make reported them unchanged from the
copied stamps, so the stamps that make wrote for them stand. Every later stage ran through make
at the flow's pinned threads (4 for the global route, 12 for the detailed route).

Route
-----

The global route stage (00:55 to 01:37) ended without overflow after each of its routes, with
clk_core at -3.458 ns at ss (TNS -1,148.1 ns, 1,533 endpoints) and hold +0.013 ns at ff, 70,658
cells at 30.6%. The detailed route (01:40 to 03:35, 1 hour 54 minutes) ended its 20 iterations
with 112 violations, 7.39 m of wire and 762,146 vias; the router's antenna check finds 243 nets.
Its figures and the place of the violations are in *route-13*: bank 2's north-west corner is
clean, and 94 of the 112 sit at the south-west mouth of row A's middle gap, at the pins of a
cluster of ``a222oi`` cells.

The ECO stage was run on the routed database as a trial (*route-13*) and left 675 violations,
so ``make final`` took the detailed route.

Sign-off
--------

``make final`` and ``make power-sources``, then the whole run (``signoff run
signoff/sennar_gfw.toml --record -j 10``) at commit 6e747e7 beside ``make picture-routed``,
``make views`` and ``make -k own-checks``, from 03:49 to 04:21 (31 minutes). It ends ``SIGNOFF
OPEN sennar_gfw (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack,
electrical, goals``, the same seven checks as on ``full-10``. The worst paths are in
``runs/full-11-paths.txt``; the report keeps five paths a group, and clk_core's five end on SRAM
pins, so the file's "worst ending on a register" is a clk_fab path. The worst clk_core path into
a register was read in an OpenSTA session of its own on the final database and sign-off's
extraction at ss (below).

.. list-table::
   :header-rows: 1

   * - Check
     - ``full-10``
     - ``full-11``
   * - routing
     - 418 markers (181 met1 shorts, 135 met1 spacing, 72 met2 shorts, 26 met2 spacing, 3 mcon
       spacing, 1 met4 spacing), 112 shorts
     - 111 markers (72 met1 spacing, 32 met1 shorts, 4 met2 spacing, 3 met2 shorts), 14 shorts
   * - drc
     - 142 markers
     - 65 markers (61 m1.2, 4 m2.2)
   * - lvs
     - 20 shorts, one joining VDD and VSS through ``_08821_``
     - 11 shorts, none between VDD and VSS; VDD is shorted to ``net540_fanout_0_589_net`` on met1
       at (1,562.75, 938.40 um); the other 10 of 11 items pass
   * - antenna
     - 249 nets
     - 243 nets (``_03479_`` at ratio 997.57 against 400 on met2 among them)
   * - setup at ss, func
     - -2.206 ns, 1,128 endpoints, TNS -727.3 ns
     - -3.313 ns, 1,370 of 38,627 endpoints, TNS -1,010 ns
       (``u_filter.f2_entry[2][19]_reg`` to the supervisor's configuration bank 1, ``addr1[7]``,
       an SRAM estimate); -2.543 ns on the worst path into a register
       (``u_filter.f2_entry[2][19]_reg`` to ``u_supervisor.s2_config_bypass_reg``)
   * - hold
     - met, worst +0.045 ns at ff
     - met in both modes at every corner, worst +0.024 ns at ff
       (``u_buffer.g_can[1].u_queue.g_entry[4].value[3]_reg`` to ``incoming[3]_reg``), +0.260 ns
       at ss
   * - recovery and removal, func
     - recovery 7.432 ns; removal 0.353 and 0.088 ns
     - recovery 6.847 ns at ss; removal 0.381 ns at ss and 0.098 ns at ff
       (``u_eth0.u_line_reset.released_reg`` to ``u_eth0.u_rx.u_stop_sync.stage1_reg``)
   * - slew
     - 26 pins at ss, none at tt or ff
     - 18 pins at ss, 5 at tt, 3 at ff, in both modes (worst ``wire1627/A`` at 2.801 ns at ss,
       ``_58581_/A`` at 2.216 ns)
   * - capacitance, fanout
     - none
     - none
   * - clocks
     - passes 34 of 34 (worst clock pin 118.6 ps at tt)
     - passes 34 of 34: worst clock pin 118.65 ps at tt; port skew at ss 0.198 ns on clk_core,
       0.383 ns on clk_can, 0.330 ns on clk_fab
   * - IR drop, VDD and VSS
     - 0.58% and 0.55%
     - 0.58% and 0.56%
   * - power at tt, workload run
     - 179.03 mW
     - 179.28 mW
   * - wire
     - 7.35 m
     - 7.39 m

The route-bound checks fall by half or more: router markers by 73%, shorts by 88%, DRC markers
by 54%, LVS shorts by 45%, and the VDD to VSS short is gone. Antennas stay where they were.

Setup is 1.1 ns worse, and slew misses now reach tt and ff, for one cause: without overflow a few
nets that cross row A are laid round it. ``wire1627``'s input net ``net11236`` runs between pins
at (1,452, 522) and (1,764, 767) um along guides that reach from y 34 to 1,007 um, and the
worst path's ``net13481`` between pins 490 um apart along guides from y 14 to 1,187 um. The
global route stage's last slew repair runs before its last incremental route and antenna repair,
which laid such nets, and no setup repair follows the first. The bulk of the failing endpoints
is no worse than on ``full-10`` at global route (*route-13*).

Own checks
----------

The hand-off views were built and their checks pass (the six standalone constraint files read
without a warning and with ``check_setup`` clean). The scan chain trace and the scan shift
simulation, the four-state runs on the RTL and the synthesized netlist, the supervision proof,
the shift capture proof and the floorplan check pass.

The project's clock tree check fails on clk_core at ss in both modes, on skew:

::

   domain    mode   corner         sinks  min_ns mean_ns  max_ns skew_ns  result
   clk_core  func   ss_100C_1v60   13026   2.739   3.136   3.479   0.740  FAIL: skew over 0.7
   clk_fab   func   ss_100C_1v60     275   3.260   3.607   3.841   0.580  ok
   clk_can   func   ss_100C_1v60    2664   2.516   2.766   3.168   0.652  ok
   rx_clk0   func   ss_100C_1v60     353   2.274   2.308   2.333   0.059  ok
   rx_clk1   func   ss_100C_1v60     353   2.340   2.365   2.399   0.060  ok

The latest sink is ``u_buffer.u_release.g_place[9].value_desc[48]_reg`` (3.479 ns, against the
3.5 ns limit) and the earliest ``u_buffer.g_can[5].u_queue.g_entry[5].value[3]_reg``. The tree
is ``full-10``'s cell for cell, so the difference lies in the clock wires: on the branch through
``clkexpress_XMW``, the stage into ``clkdelay_clk_core_119141`` takes 0.816 ns against 0.516 ns
on ``full-10`` (read at the register ``u_supervisor.dec[48]_reg``), since the clock nets are laid
by the same global route that now goes round the full tiles. tt and ff pass (0.437 and 0.262 ns
of skew). The ``clock_tree`` row returns to the pending list.

Release run
-----------

``signoff run signoff/sennar_gfw.toml --release -j 8 --out build/signoff_release`` on the same
build, from 04:21 to 04:52 (31 minutes), beside the global route trial of the next change (4
threads) and an ECO trial (3 threads, *route-13*). It ends ``SIGNOFF FAIL sennar_gfw (not signed
off): 22 passed; failed: routing, antenna, drc, lvs, slack, electrical, goals``, with the record
check passing 17 of 17 figures against ``runs/signoff.csv``. Release 1.0 goes out from this
layout as not signed off.
