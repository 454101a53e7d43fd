route-4: units held in bands beside their pins (fenced regions)
================================================================

This is the fourth arrangement tried at 44%, different in kind from the three-row variants and
the stacked rows of ``route-3``: every unit is assigned to a band by the data flow, the band is
sized from its units' area at a chosen placed density, and global placement holds the units in
their band with an exclusive fence (an odb region and group), which is removed before anything is
legalized. The macro rows stay as in ``place-4`` (filter banks MX in row A, state and payload 0
R0 in row B, configuration and payload 1 MX in row C), since at 44% the macros cover 57% of the
core and three full-width rows are the only way to fit them at about 1.3:1.

The trials ran the flow of commit af4694d (synthesis with the register-encoding fix) with the
fence scripts on a copy, through placement and the global route trial at 4 threads. The router
reserved 25% of met1, 20% of met2 and 5% of met3 and met4 for pin access, as in ``full-1``.

Assignment
----------

Flops keep their unit's name after flat synthesis and gates don't. A gate joins the band of
most of the cells it drives, wave by wave back from the named flops, with ports voting for the
band beside them and nets of more than 64 pins (clocks, resets, scan enable) not followed. A
refinement then moves each gate to the band that most of its neighbours are in, so that a mux
tree is cut at its output and not at its many inputs.

.. list-table::
   :header-rows: 1

   * - Band
     - Units
     - Cell area (um2)
   * - south
     - CAN receive crossings, CAN queues and transmit engines, Ethernet ports, arbiter, filter,
       release stage, with the gates they drive
     - 546,103
   * - north
     - registers and counters, AHB slave, switch transmit
     - 112,390
   * - free (channels AB and BC, row gaps)
     - supervision, table ports, slot pool, payload ports, DMA
     - about 150,000

Crossings counted before the runs
---------------------------------

With the release stage in the south band, 2,565 nets join a south cell to a cell or macro pin
elsewhere; without it, 4,120, and 5,901 before the refinement. The largest groups are the
filter's read data and table port (about 350), the CAN receive FIFOs' read side into the
payload write path (187), and the release entries into the switch. Every one of them crosses
row A. At 44% row A leaves 480 um open, which gives 834 met2 and 495 met4 tracks after the
router's reserve, about 1,330 in all; at 32% it leaves 665 um and about 1,840 tracks. The count
alone exceeds row A's tracks at 44% by a factor of two, before any wire that the placer adds.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Utilization
     - Fences and densities
     - Result
     - Overflow
     - Wirelength (m)
   * - ``f44a``
     - 44%
     - south and north at 0.60, first assignment (release free)
     - placed
     - 304,155
     - 11.74
   * - ``f44b``
     - 44%
     - south and north at 0.55, channel BC 40 um
     - placer did not converge (5,000 iterations, overflow 0.62)
     - not run
     - not run
   * - ``f36``
     - 36%
     - south and north at 0.50, first assignment
     - placer stopped on a divergence (``GPL-0307``) at the default step
     - not run
     - not run
   * - ``f44c``
     - 44%
     - south (release included) and north at 0.60, channel BC 40 um
     - placed
     - 127,270
     - 9.45
   * - ``f32``
     - 32%
     - south and north at 0.50
     - placed
     - 57,996
     - 9.86
   * - ``f32s``
     - 32%
     - south only at 0.50, north band 100 um
     - placed
     - 45,464
     - 8.78
   * - ``f36s``
     - 36%
     - south only at 0.50
     - placed
     - 79,170
     - 9.13

The placer's own lines for ``f36`` and ``f44b``::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.257262, HPWL increase: 34.8046%.
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.
   4990 |   0.6156 |  1.767134e+07 |   -0.39% |  1.63e-07 |

A smaller step (``-max_phi_coef 1.02``) let the fenced south band converge at 36%.

Why it fails
------------

Every fenced trial routes worse than the unfenced three rows (``u32adj`` of ``route-3``: 6,466 at
32%). Holding the CAN and release logic south of row A does take it out of channel AB, but the
nets that join it to supervision, the payload ports, the table ports and the switch still have
to cross row A, and they now cross it from every part of a 2.4 mm band instead of from where
the placer would put their ends. The wirelength rises by 10 to 50%, and the overflow lands over
row A again (18,000 of 45,000 in ``f32s``) and, with the north fence, over row C (18,000 of
58,000 in ``f32``), where the counters' event wires and the switch descriptors cross. Without
the north fence the registers drift into row A's gaps (42% placed density there), which take the
tracks that the crossing needs.

Decision
--------

With this arrangement the 44% target has missed three different, well-founded attempts: the
three-row variants (``route-1`` to ``route-3``, best 26,949 at 43.6%), the stacked rows
(``route-3``, best 158,891) and the fenced bands (this record, best 127,270 at 44%). It stays in
``signoff/pending`` with the best figure. The fences are not adopted, and closure goes on with
the unfenced three-row arrangement at the highest utilization that routes, found at global
route in ``route-5``.

Not done: the fenced arrangement had no separate design review before these runs, and no
register stage was added in the RTL, because the crossing count shows that stages would not
lower the number of wires crossing row A.
