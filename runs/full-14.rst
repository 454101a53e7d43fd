full-14: the detailed route run to convergence, routing, DRC and LVS clean
==========================================================================

``full-12`` ended its detailed route at the cap of 20 iterations with 63 violations, 61 of them
on ``a222oi_1`` and ``a22oi_1`` pins at the south-west mouth of row A's middle gap. Its count
was still falling at the cap, from 148 to 63 over the last six iterations, and those iterations
took about 2 minutes each, since they work only where markers are left:

::

   iteration   14   15   16   17   18   19
   violations  148  141  108  108  65   63
   minutes     -    -    -    2.0  2.4  2.0

Two trials that changed the cluster missed (*full-13*, a free site beside each ``a222oi_1``;
*route-14*, its nets laid again on the routed database), so this pass left the layout alone
and let the router finish. Commit e3f625b raises the cap from 20 to 40 iterations; the router
stops by itself once no violation is left. Nothing else changed.

What was run
------------

In a fresh clone at e3f625b, with the build link to a folder under ``/var/cache``, the stages
from synthesis to the global route were copied from ``full-12`` with their stamps; make reported
them unchanged, so the global route is ``full-12``'s (setup -2.129 ns at ss, no overflow).
``make route`` at the flow's 12 threads ran from 14:55 to 16:25, then ``make final`` and ``make
power-sources``.

At a fixed thread count the router repeats itself: iterations 0 to 19 gave ``full-12``'s counts
one for one (110,885, 74,994, 71,665, 22,046, ... 65, 63). Then:

::

   iteration   19   20   21   22   23   24   25   26   27
   violations  63   63   7    5    5    5    5    5    0
   minutes     2.0  2.1  2.0  1.0  0.3  0.5  0.2  0.2  1.8

``[INFO DRT-0198] Complete detail routing.`` after iteration 27: no violation, 1 hour 27
minutes in all (1 hour 17 minutes on ``full-12``), 7.38 m of wire and 762,293 vias. The
21st, a "stubborn tiles" iteration of the router's own schedule, took the mouth from 63 to 7.
The router's antenna check finds 246 nets, as on ``full-12``.

Sign-off
--------

The whole run (``signoff run signoff/sennar_gfw.toml --record -j 10``, 16:26 to 16:56) passed
routing, drc and lvs in every item, and failed them only because their rows in
``signoff/pending`` were still there (``nothing fails under the pending row
sennar_gfw:routing: remove the row``, the same for drc and lvs). The three rows were taken out
and the run repeated on the same build (``--record -j 6``, 16:57 to 17:27), beside the release
run. It ends:

::

   SIGNOFF OPEN sennar_gfw (not signed off): 24 passed; open: antenna, slack, electrical, goals;
   not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``full-12``
     - ``full-14``
   * - routing
     - 62 markers (60 met1 spacing, 2 met1 shorts), 2 shorts
     - passes: 0 violations, 0 shorts, 0 of 71,686 signal nets open, none above met4
   * - drc
     - 49 markers, all m1.2, at the mouth
     - passes: 236 KLayout rules, no marker
   * - lvs
     - 2 shorts (VSS with ``_09871_``, ``pay_data[48]`` with ``_07007_``)
     - passes 11 of 11: 342,503 instances, 72,014 nets and 1,110 ports compared, no short, no
       open
   * - antenna
     - 246 nets
     - 246 nets (``_04135_`` at ratio 846.06 against 400 on met3 among them)
   * - setup at ss, func
     - -1.940 ns, 945 of 38,627 endpoints, TNS -509.9 ns
     - the same: -1.940 ns (``g_can_rx[3].u_can_rx.u_fifo.rd_data[19]_reg`` to filter bank 3's
       ``addr1[3]``, an SRAM estimate), -1.844 ns into a register
       (``u_buffer.u_slots.free_map[58]_reg``); met at tt (+2.390 ns) and ff (+3.682 ns)
   * - hold
     - met, +0.025 ns at ff
     - met in both modes at every corner: +0.025 ns at ff, +0.090 ns at tt, +0.276 ns at ss
   * - recovery and removal, func
     - recovery 6.903 ns; removal 0.376 ns at ss, 0.096 ns at ff
     - the same: recovery 6.903 ns at ss; removal 0.376 ns at ss, 0.170 ns at tt and 0.096 ns
       at ff (``u_eth0.u_line_reset.released_reg`` to ``u_eth0.u_rx.u_stop_sync.stage1_reg``,
       the Ethernet receive reset tree)
   * - slew
     - 7 pins at ss
     - the same 7 pins at ss in both modes (worst ``_69168_/D`` at 1.138 ns against 1); none at
       tt or ff
   * - capacitance, fanout
     - none
     - none
   * - clocks
     - passes 34 of 34
     - passes 34 of 34: worst clock pin 115.73 ps at tt; port skew at ss 0.178 ns on clk_core,
       0.376 ns on clk_can, 0.345 ns on clk_fab
   * - IR drop, VDD and VSS
     - 0.58% and 0.56%
     - 0.58% and 0.56%
   * - power at tt, workload run
     - 179.22 mW
     - 179.22 mW
   * - wire
     - 7.38 m
     - 7.38 m
   * - goals
     - die area open
     - die area open (5.98 mm2 against 4.45)

The wires that the last eight iterations laid again are few, so every timing, power and clock
figure repeats ``full-12``'s to the third decimal. The worst paths are in
``runs/full-14-paths.txt``.

Release run
-----------

``signoff run signoff/sennar_gfw.toml --release -j 8 --out build/signoff_release`` on the same
build, 16:57 to 17:27, after the pending rows had been taken out (a first release run, started
before that, was stopped at its start). It ends ``SIGNOFF FAIL sennar_gfw (not signed off): 25
passed; failed: antenna, slack, electrical, goals``, with the record check passing 17 of 17
figures against ``runs/signoff.csv``.

Own checks
----------

``make picture-routed``, ``make views`` and ``make -k own-checks`` ran beside the first sign-off
run. The hand-off views were built and their checks pass (the standalone constraints read
without a warning, every endpoint constrained). The scan chain trace (8 of 8 chains, 16,651 of
16,651 scan flops) and the floorplan check pass. The project's clock tree check fails on clk_core
skew at ss in both modes, with the figures of ``full-12``, since the global route is the same:

::

   clk_core  func   ss_100C_1v60   13026   2.722   3.129   3.467   0.745  FAIL: skew over 0.7

The slew misses
---------------

The 7 pins are on three nets: ``_33266_`` (``_69167_``, an ``a222oi_1``, to ``_69168_/D``),
``_33380_`` (``_69284_``, an ``a222oi_1``, to ``wire3560/A``) and ``_16024_`` (``_48191_``, a
``nor2_1``, to two gates). None carries an antenna diode, and the pins lie 55, 36 and 117 um
apart, so the slew is mostly the weak driver's own; on the global route's estimates they stand
at the stage's 20% margin (run record *slew-2*), and sign-off's
extraction reads 1.03 to 1.14 ns at ss. Read with OpenSTA on the hand-off netlist and the ss
SPEF, ``_69167_`` sees an input slew of 0.129 ns and 19 fF of load (17 fF of it wire) and gives 1.138 ns: the
``a222oi_1``, of which the library has only that size, cannot be made stronger, so a buffer
after it is the repair that ``repair_design`` would need a wider margin to make. Not changed in
this pass.

Antennas on the routed layout
-----------------------------

The antenna nets would need a repair on the routed layout, which lays the repaired nets again.
Two probes on ``full-12``'s routed database, in sessions of their own at 3 threads beside the
detailed route, asked whether the router can work on a routed layout at all:

- the database as it is, every net with its wires and its guides (71,549 of each), and
  ``detailed_route -droute_end_iter 2``: pin access ran (``#stdCellPinNoAp = 0``), the first
  iteration started from the wires (0 violations at 10%, 11 at 30%), and the router stopped at
  about 60% with ``[ERROR DRT-1231] Pin u_regs.count\[1326\]_reg/RESET_B does not have access
  point`` and the same for ``g_can_rx\[6\].u_can_rx.hdr\[9\]_reg/RESET_B``;
- the same with ``-no_pin_access``, so that the access points stored in the database are used
  (the pin ``u_regs.count[1326]_reg/RESET_B`` has one): the same two errors at the same point.

Both pins belong to ``sdfrtp_1`` flops placed MX, and the database gives each the same preferred
access point, on met1 at (9.89, 1.53 um) in the cell; ``RESET_B`` of this cell is drawn on met1
(a bar from 6.4 to 10.2 um along the cell), where most pins of the library are on li1. Why the
router finds no access point there on a routed layout was not traced further. So even with
nothing changed, a router session on the routed layout stops on ``RESET_B`` pins of
``sdfrtp_1`` flops, as the ECO stage and *route-14* found after changes; the ECO stage strips
those reset nets and lays them again, which is what broke its route (*route-13*). The 246 nets:
154 break a rule on met3, 47 on met2, 45 on met1 and 4 on met4 (a net counted once on each layer
where it breaks one), the median 1.42 times its limit and the worst 20.2 times (``net13854``, a
met3 run of side-area ratio 8,080 against 400). Checked on the global route's guides (read back
with ``read_guides`` in a session of its own, ``check_antennas -verbose``), 53 other nets break
a rule there and none of the 246, so the detailed route's wires, not the repair's margin on the
guides, make them. Not changed in this pass.

Decision
--------

Adopted: the cap of 40 iterations is in the flow at e3f625b, and this layout replaces
``full-12``'s as the one that the README's figures come from. The rows ``routing``, ``drc`` and
``lvs`` are out of ``signoff/pending``. Open: antenna (246 nets), slack (-1.940 ns at ss, three
attempts missed), electrical (7 slew pins at ss), the project's clock tree check (clk_core skew
0.745 ns at ss), and the 44% utilization with the die area that follows from it (three
arrangements missed).
