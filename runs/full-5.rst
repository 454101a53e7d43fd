full-5: fifth full pass at 24%
==============================

The fifth full pass runs ``make signoff`` in a fresh clone of the repository, so every stage is
built from committed files and every stamp is written by make. Placement, clock trees and global
route ran at 4 threads and detailed route at 12. Against ``full-4`` it has ``clk_core``'s pin on
the east edge with the trunk planned round the macro rows (run *b4* of *route-7*), and the
detailed route capped at 15 iterations so that sign-off fits in the same session.

.. list-table::
   :header-rows: 1

   * - Commit
     - What changed
     - Stages redone
   * - 37ed88c
     - ``repair_design`` again after the antenna repair, in an incremental global route
     - all (the global route stopped with ``GRT-0232``)
   * - bba4bd4
     - that repair taken out again; detailed route capped at 15 iterations (63eee5b)
     - from the global route

The repair after the antennas had worked in a session of its own on *b4*'s saved route. In the
stage's own session, right after ``repair_antennas``, ``repair_design`` printed its first line
and no more, and the incremental route that followed stopped although congestion was allowed::

           0 |     +0.0% |       0 |       0 |             0 |     70975
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 52 GRT-0232

The attempt cost an hour of the session. The stage went back to the form that ``full-4`` ran,
and the slew and capacitance that the antenna repair adds are left to the repair on the routed
layout.

Stages
------

Placement, trees and global route gave exactly *b4*'s figures, since their inputs are the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - 64,349 cells, 26.5% of the macro-free core; clk_core -0.777 ns at ss (392 endpoints)
   * - clock trees
     - planned trunk with 9 register taps and 4 gate taps; balancing put in 174 ``clkbuf_2``
       in two rounds; clk_core registers at 4.57 to 5.15 ns at ss on the global route's
       estimates; clk_core -0.275 ns at ss after repair (49 endpoints), 68,767 cells, 28.9%
   * - global route
     - 190 units of overflow; ``repair_design`` fixed 2,317 slew and 124 capacitance misses
       with 889 buffers; setup repair from -3.755 to -1.218 ns; no hold miss; antenna repair
       2,070 violations to 12 in five rounds with 1,138 jumpers and 5,122 diodes; at the end
       clk_core -1.885 ns at ss (975 endpoints), hold +0.410 ns at ss and +0.068 ns at ff;
       69,723 cells, 29.6%

Detailed route
--------------

::

   iteration     0        1       2       3       4       5      6      7      8      9
   violations   106,148  72,358  68,453  24,186  11,504  7,459  6,170  5,345  4,398  3,624

   iteration     10     11     12     13     14
   violations    2,132  1,600  1,410  1,128  1,037

The 15 iterations took 2 hours 34 minutes. The first ten took 3 to 12 minutes each, and the last
five 9 to 21 minutes, most of it on one or two workers. The route ended with 1,037 violations,
513 met1 shorts, 268 met1 spacing, 133 met2 shorts and 83 met2 spacing among them, 7.24 m of wire
and 760,785 vias. They sit in two places, the same two where the global route overflowed:

.. list-table::
   :header-rows: 1

   * - Place
     - Violations
   * - south-west mouth of row A's middle gap, x 1,200 to 1,400 um, y 200 to 400 um
     - about 500
   * - row A's top edge beside filter bank 2, x 1,500 to 1,900 um, y 700 to 900 um
     - about 530

The router's own antenna check after the route found 251 nets (304 pins), against 12 left on the
global route: the detailed route's wires differ from the global route's, and the repair there
judged the global route's.

After the route
---------------

The final stage (decap, fill, GDS) ran in make at 18:43. ``make signoff`` then goes on with the
views, the supply feed points, one ``signoff run`` and the project's own checks one after the
other, which would have ended after the session. make was stopped in the views, and the same
steps ran side by side on the same build: ``make power-sources`` (``signoff/power_sources.toml``
came out unchanged, 280 VDD and 276 VSS points), ``signoff run signoff/sennar_gfw.toml --record
-j 10``, ``make views``, ``make own-checks`` and, once the record was written, the release run.
A ``--release --record`` run is refused by the command (``CI and releases compare figures with
the record; write it in a run of your own``).

While the views ran, the clone was pulled forward to a later commit by mistake, and make began
the clock-tree stage again under the new tree scripts. It was stopped before it wrote anything,
the clone was put back to bba4bd4 with only the pin order check from 9588578, and the tree
stage's stamp, which make removes before it runs a stage, was written again from the same
inputs by make's own rule. Every later make call reported every stage as unchanged.

The hand-off views and their checks pass. The pin order check failed first on both edges,
because its plan still had ``clk_core`` on the north edge; the plan now follows the floorplan
(commit 9588578) and passes on the same table.

Sign-off
--------

The whole run ends ``SIGNOFF OPEN sennar_gfw (not signed off): 20 passed; open: routing, antenna,
drc, lvs, slack, clocks, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults,
record``. Lock is not applicable in a clone outside the project's usual place, and the record
check only wrote ``runs/signoff.csv`` in a recording run.

.. list-table::
   :header-rows: 1

   * - Check
     - ``full-3``
     - ``full-5``
   * - routing
     - 927 router violations, 885 markers, 173 shorts
     - 1,037 router violations; 478 met1 shorts, 260 met1 spacing, 127 met2 shorts, 82 met2
       spacing and 28 other markers; 241 shorts
   * - antenna
     - 1,860 nets
     - 251 nets (worst ratio 1,149.83 against 400)
   * - drc
     - 362 markers
     - 268 markers (188 m1.2, 47 m2.2, 12 m1.7, 10 m3.2, 4 m1.1, 3 ct.2, 3 npc.2, 1 m4.2)
   * - lvs
     - 40 shorts
     - 64 shorts
   * - setup at ss, func
     - -7.491 ns, 3,283 endpoints
     - -1.756 ns, 952 endpoints (``u_eth0.hold_reg`` to
       ``u_buffer.g_bank[0].u_payload.write_data[13]_reg``)
   * - hold, func
     - -0.376 ns at ss, -0.124 ns at ff
     - met at every corner
   * - hold, shift
     - -0.344 ns at ss, -0.122 ns at ff
     - -0.015 ns at ss, -0.078 ns at tt, -0.089 ns at ff, one endpoint (``can_qreq_n`` into
       ``u_can_power.u_qreq_sync.stage1_reg``)
   * - recovery and removal, func
     - 6.098 ns at ss, 0.177 ns at ff
     - 7.346 ns at ss, 0.092 ns at ff (``u_eth0.u_line_reset`` to ``u_eth0.u_rx.stop_seen_reg``)
   * - slew and capacitance at ss
     - 29,775 and 1,724 pins
     - 318 and 4 pins (worst slew ``dma_e_out[100]`` 3.656 ns)
   * - clock pins over 150 ps at tt
     - 78
     - 59 (worst 199.9 ps)
   * - clk_core port skew at ss
     - 0.590 ns against 0.5
     - passes
   * - IR drop, VDD and VSS
     - 0.56% and 0.52%
     - 0.59% and 0.57%
   * - power at tt, workload run
     - 170.79 mW
     - 183.64 mW
   * - wire
     - 7.02 m
     - 7.24 m

The own clock tree check on the extracted parasitics fails clk_core at ss only: 4.613 to 5.208 ns
with 0.594 ns of skew in both modes (2.572 to 2.898 ns and 0.326 ns at tt). The global route's
estimate of the same trunk was 4.57 to 5.15 ns, so the fitted wire values predict the extracted
tree to within about 0.05 ns. The other four clocks pass at every corner and mode. The four-state
runs, the supervision proof, the scan shift simulation through all eight chains, the shift
capture proof and the floorplan check pass.

The worst setup path runs from Ethernet port 0's hold register to a payload write data register;
the global route had -1.885 ns. The shift hold miss is the Q-channel request, an asynchronous
input, into its synchronizer, which shift mode times because every clock is the scan clock. Of
the 319 slew lines over the limit at ss in the report, 99 are the DMA pass-through outputs
``dma_e_out`` on the east edge. The rest were not read one by one.

Release run
-----------

``signoff run signoff/sennar_gfw.toml --release -j 6 --out build/signoff_release`` on the same
build, started while the recording run was ending, read the new ``runs/signoff.csv`` and ends
``SIGNOFF FAIL sennar_gfw (not signed off): 21 passed; failed: routing, antenna, drc, lvs, slack,
clocks, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults``. The record
check passes, and the eight failures are the eight open checks of the whole run, each on the
pending list. Release 1.0 therefore goes out as not signed off.
