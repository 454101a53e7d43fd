slew-2: the last slew misses on the global route's estimates, and a wider last repair
=====================================================================================

``full-14`` leaves 7 pins over the slew limit at ss, on three short nets driven by two
``a222oi_1`` and a ``nor2_1``. This trial asked what the global route stage's estimates read on
those nets, and whether one more slew repair with a wider margin, at the end of the stage, buffers
them.

What was run
------------

A fresh clone of commit cbed4f0 with ``runs/slew-2.patch`` (``flow/global_route.tcl`` only),
synthesis to the trees copied from ``full-14`` (make reported them unchanged), and ``make
global-route`` at the flow's 4 threads from 18:26. After the stage's last antenna repair the
patch reads the three nets on the global route's parasitics, then runs ``repair_design`` with a
45% slew margin (20% in the flow) inside an incremental global route, the antenna repair again,
and reads the nets once more.

Result
------

Up to the patch the stage repeated ``full-14``'s (the same repairs, 228 slew violations found
and 391 buffers inserted in the second round). On the global route's estimates against
sign-off's extraction of ``full-14``'s routed layout:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Wire capacitance, estimate
     - Slew at ss, estimate
     - Wire capacitance, extracted (``full-14``)
     - Slew at ss, extracted
   * - ``_33266_`` (``_69167_``, ``a222oi_1``)
     - 10 fF
     - 0.811 ns
     - 17 fF (19 fF with the pin)
     - 1.138 ns
   * - ``_33380_`` (``_69284_``, ``a222oi_1``)
     - 9 fF
     - 0.787 ns
     - 15 fF
     - 1.079 ns
   * - ``_16024_`` (``_48191_``, ``nor2_1``)
     - 22 fF
     - not read at its worst edge
     - 31 fF
     - 1.032 ns

The extracted figures come from OpenSTA on the hand-off netlist and the ss SPEF of ``full-14``.
So the two ``a222oi_1`` nets stand just at the flow's 20% margin (0.8 ns) on the estimates, and
the detailed route with extraction takes their wire capacitance up by 60 to 70%. The ``repair_design``
with the 45% margin printed its first progress line and then none for 25 minutes, and the
session was stopped at 19:34, so no "after" figures exist and no database was written.

Decision
--------

Nothing adopted. The finding for the next pass: on these weak drivers the margin that the
estimate needs is near 50%, not 20%, and a repair with such a margin over the whole design does
not finish in a reasonable time in the incremental window; a repair limited to the drivers with
no stronger size in the library (``a222oi_1`` among them), or a margin set for those cells only,
is the next thing to try.
