route-13: the global route's rip-up rounds, and the hot spots that they leave
=============================================================================

On ``full-10`` 390 of the 435 router violations sit in two 100 um squares beside row A's middle
gap. Four changes to the floorplan and the density caps there moved the count within the spread
of passes on one placement (``runs/route-8.rst`` to ``runs/route-12.rst``). This record reads the
hot spots again at a finer scale, finds that the global route leaves them with overflow that it
could have removed, and takes the flow's global route without overflow through a full pass
(``full-11``).

Where the violations are
------------------------

Counted in 10 um squares, the 232 router markers at bank 2's north-west corner lie in a square
of 30 um, x 1,530 to 1,560 um and y 750 to 780 um, round the corner (1,546.23, 759.41) of filter
bank 2 (111 met1 shorts, 57 met2 shorts, 64 metal spacing). The cells there are not crowded: the
100 um square holds 32% of its area in cells, against 42 to 49% in the squares west and north of
it that have no violations. The nets in the markers are wires that come up the middle gap and
turn east along the bank's top edge, for example ``net4328`` (from 1,539, 642 um beside the bank
to 1,722, 781 um) and ``net7426``, and the release registers that stand in the corner.

The global route's congestion report of ``full-10`` (``5_1_grt_congestion.rpt``) has 190 tiles
with overflow, 97 units of them in the square at bank 2's corner and 62 at the gap's south-west
mouth. 140 of the tiles have no capacity at all: they lie over filter banks 1 and 2 (x 1,545 to
1,610 um, y 683 to 752 um, and x 1,228 to 1,262 um, y 365 to 400 um), where the SRAM abstracts
leave no track on met1 to met4, and the global route laid one to four nets across each. The
detailed route cannot follow those guides and lays the nets round the banks' corners, where
they short.

Why the global route leaves overflow
------------------------------------

The flow's global route was capped at 10 rip-up and reroute rounds, a limit set when the
overflow ran to tens of thousands of units and each round cost minutes. Its log shows all ten
rounds run and the route ending with 283 units (45, 41, 89 and 108 on met1 to met4).

Trial
-----

A script of its own read ``full-10``'s tree database (``4_cts.odb``) and ran the stage's first
global route with the same layers, adjustments and padding, at 4 threads, with more rounds and
with the other router that this OpenROAD carries:

.. list-table::
   :header-rows: 1

   * - Global route
     - Rounds run
     - Overflow
     - Wire (um)
     - Vias
     - Time
   * - the flow's (10 rounds)
     - 10
     - 283
     - 9,082,959
     - 740,549
     - 1 min 43 s
   * - up to 50 rounds
     - 31
     - 0
     - 9,176,234
     - 706,014
     - 5 min 35 s
   * - up to 150 rounds
     - 31
     - 0
     - 9,176,234
     - 706,014
     - 5 min 35 s
   * - ``-use_cugr``
     - its own
     - 142,563 by its own count
     - 10,044,336
     - 701,066
     - 13 s

The router removes the whole overflow in 31 rounds for 1.0% more wire, and stops there. The
other router is not an option on this floorplan.

Change
------

Commit 839f162 lets every global route of the stage run up to 100 rounds, prints each route's
congestion report, and raises the detailed route's cap from 15 to 20 iterations, since its last
iterations no longer work at overflowed tiles. Commit 6e747e7 gives the ECO stage's incremental
routes the same limit.

The global route stage
----------------------

``make global-route`` in a fresh clone at commit 839f162, with synthesis to the trees taken from
``full-10``'s clone (make reported them unchanged), at the flow's 4 threads, in 42 minutes (00:55 to
01:37, beside the trials for its first 10). The first route repeats the trial to the unit. The
incremental routes after the timing repair and after the slew repair both end without overflow
(1,041,098 and 1,044,765 units of demand, 9,153,126 and 9,206,400 um).

.. list-table::
   :header-rows: 1

   * - End of the global route stage
     - ``full-10``
     - ``full-11``
   * - overflow, first route and last incremental route
     - 283, not printed
     - 0 and 0
   * - clk_core setup at ss
     - -1.825 ns, TNS -815.7 ns, 1,331 endpoints
     - -3.458 ns, TNS -1,148.1 ns, 1,533 endpoints
   * - clk_core hold at ff
     - +0.044 ns
     - +0.013 ns
   * - pins over the slew limit at ss, global-route parasitics
     - 19 (worst 1.499 ns)
     - 16 (worst 2.841 ns)
   * - cells, utilization
     - 70,409, 30.5%
     - 70,658, 30.6%

Setup falls on a few paths. Without overflow, some nets that cross row A go round it: the worst
path's wire ``net13481`` runs between pins 490 um apart (1,222, 326 um to 1,157, 811 um) along
guides that reach from y 14 to 1,187 um, and arrives with 2.83 ns of slew at ss. Three such nets
carry the two worst path classes (``u_filter.f2_entry`` to the supervisor's configuration banks,
-3.458 ns, and a CAN receive header to filter bank 3, -3.326 ns). The stage's second slew repair
runs before its last incremental route and antenna repair, which laid these nets. The bulk of the
failing endpoints is no worse: the CAN queues among themselves at -1.363 ns against -1.712 ns on
``full-10``, and the queues to the release logic at -1.307 against -1.570 ns.

A second trial gave the nets with the worst 10% of slack preference in the congestion rounds
(``-critical_nets_percentage 10``, patch in the scratch folder only): its first route came out
identical to the unit (9,176,234 um, 31 rounds), and the trial was stopped. OpenROAD's public
source sets the router's own starting value of this option to 10, which would explain the
identical route; the source of the build on this machine was not read.

Detailed route
--------------

``make route`` at the flow's 12 threads from 01:40 to 03:35 (1 hour 54 minutes), beside the trial
above for 12 minutes and two timing sessions of 2 threads. The 20 iterations ended with 112
violations (105 on met1: 72 spacing and 33 shorts; 7 on met2), 7.39 m of wire and 762,146 vias; the
router's antenna check finds 243 nets.

::

   iteration     0        1       2       3       4      5      6      7      8      9
   full-10      103,504  67,442  64,927  21,154  9,103  4,554  3,105  2,488  2,011  1,759
   full-11      111,613  74,859  70,833  23,024  8,996  4,856  2,978  2,328  1,737  1,359

   iteration     10     11   12   13   14   15   16   17   18   19
   full-10      1,077  844  655  522  435
   full-11      773    491  346  331  301  283  269  688  166  112

Counted by the centre of each marker in 100 um squares, bank 2's north-west corner, 232 on
``full-10``, holds none; the two markers nearest it lie at (1,400, 700) and (1,500, 900). 94 sit
at the south-west mouth of row A's middle gap (x 1,200 to 1,300 um, y 200 to 300 um; 158 on
``full-10``), 12 more in the squares beside it, and 4 at (700, 1,000). At 15 iterations, the old
cap, the count was 283.

The mouth's violations are on met1, at cell pins. In the 110 by 60 um box that holds them the
cells fill 42% of the area under the 70% density cap of *route-8*, and 52 of them are
``a222oi`` (seven pins each), beside 102 clock and wire buffers and 26 diodes. The global route
has no overflow there, so what is left is pin access among pin-dense cells, which the global
route's met1 adjustment does not model. It is a placement matter, not tried here.

The ECO stage on the routed database
------------------------------------

With the overflow gone, the condition that *eco-3* set for the ECO stage held, so ``make eco``
(commit 6e747e7) ran on ``full-11``'s routed database at 12 threads, in 16 minutes. The shift
step added 4 hold buffers (shift hold at ff +0.024 to +0.052 ns). The functional step read
setup at ss -3.313 ns on the extracted route (1,370 endpoints), put 568 diodes on the antenna
nets, found 23 slew violations (13 cells resized, 4 buffers in 12 nets) and one hold miss, and
left 415 nets without wires; the route session took away the wires of 316 reset nets as well,
against ``DRT-1231``. Its 10 iterations ended with 675 violations against the 112 it started
from (334 met1 shorts, 144 met1 spacing, 99 met2 shorts, 54 off grid), most of them on a few
nets routed again (87 markers on ``u_buffer.g_can[1].u_queue.g_entry[4].value[5]``, 70 on
``value[3]``, 63 on ``u_buffer.u_release.g_place[6].value_desc[8]``), at the middle gap beside
bank 2 (163), the mouth (115) and two squares of channel AB (110 and 72). Antennas went from
243 nets to 7 and setup at ss to -3.300 ns after extraction. The stage stays out of the chain to
final; ``full-11`` is signed off on the detailed route.

To see which part of the ECO breaks the route, the functional step was run once more in a
scratch clone on the same shift-step database and extraction, with the antenna repair taken
out (the script run directly, not through make, at 3 threads). It touched 57 nets (13 cells
resized, 4 slew buffers in 12 nets, one hold buffer) besides the 316 reset nets, and its route
ended its 10 iterations at 132 violations against the 112 it started from. The antenna repair's
diodes, with the nets that they make the router lay again, are what the route cannot take. Setup
at ss after extraction read -3.327 ns, no better than before: the slew buffers do not shorten
the nets laid round row A, whose length is the delay.
