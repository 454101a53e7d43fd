eco-4: the ECO stage on full-14's clean route, and clk_core's skew at ss
========================================================================

``full-14``'s detailed route ends with no violation, so the ECO stage could be tried on a route
that it does not have to repair first. Four forms of the functional step were run on that
database, each with the detailed route capped at 40 iterations (10 before), as the route stage
is. The form that trims clk_core's early subtree and leaves antennas and slew alone routed clean
and was put in the chain to the final database (commits b706763 and c014d3b).

What was run
------------

Every trial read ``full-14``'s routed database (the stage files of its build, copied into a fresh
clone whose make reported them unchanged) and ran at 4 threads beside other jobs:

- *A*: ``make eco`` at commit e7f1efc with the cap raised to 40, from 20:21: the shift step, then
  the functional step as it stood (antenna repair with diodes, ``repair_design`` at a 5% slew
  margin, hold repair).
- *B*: the functional step run directly on *A*'s shift-step database, from 20:51, with the antenna
  repair skipped and the new clock skew step (below) after ``repair_design``.
- *C*: as *B*, from 21:26, with ``repair_design`` replaced by a buffer beside the driver of each
  net that has a pin over 0.95 ns of slew (``runs/eco-4-slew.patch``), and the route started again
  with the nets in the markers stripped when violations are left.
- *D*: as *C* without any slew repair, from 22:06: the clock skew step and the hold repair only.

Every route session also strips the 317 nets on reset and set pins, against ``DRT-1231``
(*route-13*). The shift step (*A*) added 5 hold buffers on 10 nets; shift hold then reads
+0.276 ns at ss, +0.105 ns at tt and +0.056 ns at ff on the ECO's own timing.

Clock skew on the extracted route
---------------------------------

The project's clock tree check on ``full-14`` fails only on clk_core at ss: 2.722 to 3.467 ns.
Read per sink on the same extraction, 12 of the 13,026 sinks arrive earlier than 3.467 less
0.7 ns, all of them registers ``u_buffer.g_can[5].u_queue.g_entry[5].value[*]``, at 2.722 to
2.766 ns. They hang on three ``clkbuf_16`` leaves (``clkleaf_737`` to ``clkleaf_739``) below
one ``clkbuf_16`` (``clkgate_3_...g_entry[5].u_gate.u_cell``) that the entry's clock gate drives,
and nothing else hangs below it. The next earliest sinks come at 2.80 ns, 42 sinks before 2.85 ns,
and 51 after 3.42 ns on eleven leaves.

Resizing on the extracted parasitics in a timing session, one corner at a time:

.. list-table::
   :header-rows: 1

   * - Change
     - Sinks at ss (ns)
     - at tt
     - at ff
   * - none
     - 2.722 to 2.766
     - 1.497 to 1.524
     - 0.987 to 1.005
   * - the three leaves to ``clkbuf_4``
     - 2.709 to 2.817
     - 1.486 to 1.547
     - 0.976 to 1.018
   * - the three leaves to ``clkbuf_2``
     - 2.668 to 2.835
     - 1.464 to 1.562
     - 0.962 to 1.031
   * - the gate's buffer to ``clkbuf_8``
     - 2.760 to 2.804
     - 1.516 to 1.542
     - 0.996 to 1.014
   * - the gate's buffer to ``clkbuf_4``
     - 2.881 to 2.925
     - 1.579 to 1.606
     - 1.037 to 1.055
   * - the gate's buffer to ``clkbuf_2``
     - 3.024 to 3.069
     - 1.659 to 1.687
     - 1.087 to 1.106

Smaller leaves make the single-sink leaf earlier, since the gate's buffer then drives less. The
gate's buffer moves all twelve together, and the sinks' slew stays at 0.05 to 0.10 ns. The
twelve registers have at least 1.05 ns of hold slack at their ``D`` pins at ss and 0.31 ns at ff,
and at least 1.62 ns of setup slack on the paths that they start at ss, so 0.16 ns later costs no
check.

``trim_early_subtrees`` (``flow/eco_common.tcl``) does this for any domain: it takes the sinks
earlier than the latest less the 0.7 ns target, climbs from each through buffers as long as every
sink below is early, and steps that buffer down one size at a time until its earliest sink is
inside the target less a 0.1 ns margin, going back a size if its latest would pass the latest
sink less the margin. On ``full-14`` it resized one buffer, ``clkbuf_16`` to ``clkbuf_4``, and
read 0.667 ns of skew before the route; the other clocks had no early sink.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells changed
     - Nets routed again
     - Router violations by iteration
     - End
   * - *A*
     - 565 added (diodes and slew buffers), 6 resized
     - 387 and 317 reset nets
     - 14,516, 2,811, 2,215, 1,004, 798, 701, ... 575, 548, 545, 545, 544, 544, 541
     - stopped after 24 iterations at 21:24, flat since the 18th
   * - *B*
     - 3 buffers in 8 nets, 7 resized
     - 31 and 317
     - 4,947, 677, 479, 51, 36, 35, 35, 11, 11, 7, 7, 6, ... 2 from the 22nd to the 40th
     - 2 met1 shorts; 247 antenna nets; setup at ss -2.712 ns after extraction
   * - *C*
     - 13 ``buf_8`` added, 1 resized
     - 28 and 317
     - 5,011, 668, 429, 83, 72, 63, 63, 26, ... 12 from the 24th to the 40th; again with 10
       more nets stripped: 5,041, 641, 421, 66, 47, 43, 43, 20, 20, 14, 14, 13, 13
     - 12 shorts after the first attempt; the second stopped after 13 iterations at 22:16
   * - *D*
     - 1 resized
     - 2 and 317
     - 4,676, 558, 323, 34, 22, 22, 4, 4, 2, ... 2, 0 at the 20th
     - no violation; 246 antenna nets; setup at ss -1.942 ns after extraction

*A*: with a diode on each antenna net the stripped nets are long ones that cross the crowded
parts of the die, and the router stays at about 545 violations, as the same repair did on
``full-11`` (675 after 10 iterations, *route-13*). Antenna repair stays out of the ECO stage.

*B*: the resizer's ``repair_design`` found 13 slew violations at its 5% margin and inserted
``wire14244``, a ``clkbuf_1``, halfway along the net of ``_42220_`` (``a21oi_4``). Routed, its
output net reads 0.179 pF, 1.969 ns of slew and 1.649 ns of delay at ss, and the path from
``u_buffer.g_can[1].u_queue.stored[1]_reg`` to ``u_buffer.g_can[0].u_queue.insert_slot[1]_reg``
fell to -2.712 ns (-1.940 ns was the worst before). The two shorts sit at (1,682.84, 275.50) to
(1,682.98, 275.98) um on met1 between ``_14492_``, ``_14496_`` and ``_14671_``.

*C*: 29 pins on 13 nets read over 0.95 ns of slew on the extraction (7 over 1.0 ns, the pins that
sign-off reports). A ``buf_8`` beside each driver took the timing session's slew list to the two
pins whose net kept its old parasitics. Eight of the 12 shorts left sit at x 723 to 746 um, y
1,016 to 1,029 um, on the nets of the two ``a222oi_1`` drivers and their new buffers, in the
pin-dense cluster where ``full-12``'s route had kept its last violations (*full-14*); two more at
(1,260.5, 964.0) um on a buffered net. Stripping the markers' neighbours and routing again went
to 13 after 13 iterations, and the trial was stopped so that the release build's detailed route
had the cores. Slew stays open; the pins and their nets are in ``signoff/pending``.

*D*: the 2 nets beside the resized buffer and the reset nets routed clean in 20 iterations (641
seconds). On the ECO's extraction, setup at ss reads -1.942 ns (TNS -509.56 ns, 946 endpoints)
against -1.940 ns, and hold +0.276 ns at ss, +0.104 ns at tt and +0.056 ns at ff, as before. The
project's clock tree check on that database and extraction (``CLOCK_TREE_DB`` and
``CLOCK_TREE_SPEF`` set to the ECO's files) ends ``CLOCK_TREE PASS``:

::

   clk_core  func   ss_100C_1v60   13026   2.800   3.129   3.467   0.667  ok
   clk_fab   func   ss_100C_1v60     275   3.263   3.626   3.857   0.594  ok
   clk_can   func   ss_100C_1v60    2664   2.507   2.759   3.155   0.648  ok
   clk_core  func   tt_025C_1v80   13026   1.555   1.744   1.919   0.364  ok
   clk_core  func   ff_n40C_1v95   13026   1.023   1.143   1.242   0.218  ok

(shift reads the same at every corner).

Change
------

Commit b706763 gives the ECO stage the clock skew step, takes the antenna and slew repair out of
it, caps its route at 40 iterations, routes again with the markers' nets stripped when violations
are left, and pins it at 4 threads, the count of these trials. Commit c014d3b makes the final
stage read the ECO's database, so ``make final`` runs the ECO. The release build (*full-15*)
runs it from make.
