cts-3: clk_core's tree built by hand
====================================

Run *b4* (*route-7*) brought clk_core's spread down to 0.58 ns at ss on the global route's
estimates, but its registers still arrived at 4.61 to 5.20 ns against the specification's
3.5 ns. These trials find where that time goes and replace the hand trunk plus the tree builder
with a tree built whole by ``flow/clock_trunk.tcl``. Every trial starts from *b4*'s placement
(commit 7d9b9b8 for the other stages) at 3 threads. Arrivals are at ss with the 5% late derate,
on placement estimates or on a global route with the fitted wire values (``flow/layer_rc.tcl``);
none of the trials was routed in detail or extracted.

Where the time went
-------------------

The worst register of *b4* on the global route's estimates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay at ss (ns)
     - Drives
   * - port, its driving cell
     - 0.14
     - 113 um
   * - ``clktrunk_port``
     - 0.64
     - 1,208 um, one load
   * - ``clktrunk_root``
     - 0.87
     - 1,630 um, three branches
   * - ``clktrunk_west``
     - 0.87
     - 1,573 um, four branches
   * - ``clktrunk_gap_b1``
     - 0.55
     - 430 um
   * - two ``clkbuf_2`` of the balance
     - 0.47
     -
   * - ``clktap_RN1``
     - 0.24
     - the tree builder's root, 4 um away
   * - three levels of the tree builder
     - 1.43
     - down to 10 registers
   * - total
     - 5.20
     -

Three things cost the time. The root and west buffers each drive 1.6 mm of wire in three or four
branches, which takes 0.87 ns a stage with 0.5 to 0.6 ns of slew, where a buffer driving one wire
takes about 0.6 ns a millimetre. Each tap drives only the tree builder's root beside it. And the
tree builder put three or four levels under every tap (with 1,243 dummy loads), then the balance
delayed every branch to the latest one.

A lower bound from the Liberty tables at ss: a chain of ``clkbuf_16`` covers 0.5 to 0.6 ns a
millimetre at 1 to 2 mm spacing, and 0.6 to 0.7 ns with the 30% more wire capacitance that the
global route shows. The farthest registers are about 3.4 mm from the pin round the rows, and the
farthest SRAM clock pin 3.84 mm. A leaf can drive about 16 registers within 90 um and keep clock
pin slew under 150 ps at tt, so about 1,700 leaves and 120 zone roots are needed. The shortest
path is then the pin buffer, two express stages, a zone root and a leaf: about 3.0 ns on
placement estimates and 3.2 to 3.3 ns on the global route. The target can be met, with little
to spare.

The tree
--------

One ``clkbuf_16`` at the pin drives the heads of six express lines and the zone roots near the
pin. Each express buffer drives a single wire to the next buffers or to its hubs. The 13 hubs
stand in channel AB, at the mouths of row A's gaps and in row B's gaps, and clock gates have hubs
of their own. Each of the 119 zone roots drives 6 to 12 leaves, fewer far from the pin. Leaves
are found by recursive bisection, at most 16 registers within 90 um (an SRAM clock pin weighs
three). A gate's registers are split into leaves of 12 within 100 um, and its leaves go in sets
of four behind a ``clkbuf_16`` beside the gate, which alone took 0.99 ns driving them directly.
The tree builder now builds the other four clocks only. ``balance_routed`` delays smaller
branches too and rounds its buffer count down.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Registers at ss on the global route (min / median / max, ns)
   * - T5
     - gate leaves placed at the gate
     - 1.36 / 2.70 / 3.28, but 2,766 clock pins over 150 ps at tt
   * - T7
     - gate leaves in sets of four behind a buffer; west split in two hubs
     - 1.22 / 2.97 / 3.56
   * - T9
     - ``clkbuf_16`` at the pin, zone size per hub
     - 1.28 / 2.84 / 3.32
   * - ``full2``
     - the tree stage with this tree and the balance
     - 2.77 / 3.05 / 3.31

T1 to T4, T6, T8, T10 and T11 were intermediate or no better. ``full2``'s tree holds 12 pin and
express buffers, 119 zone roots, 292 gate buffers and 1,704 leaves, all ``clkbuf_16``, and 419
``clkbuf_2`` of the balance (read from its database). On ``full2`` the global route stage
was run as well.

.. list-table::
   :header-rows: 1

   * - Measure
     - *b4*
     - ``full2``
   * - clk_core registers at ss, global route (ns)
     - 4.61 / 4.85 / 5.20
     - 2.77 / 3.05 / 3.31 (skew 0.54)
   * - SRAM clock pins at ss, global route (ns)
     - 4.72 to 5.16
     - 2.79 to 3.22
   * - at tt and ff, global route (ns)
     - not read
     - 1.58 to 1.90 and 1.03 to 1.21
   * - clock pins over 150 ps at tt
     - 65 (worst 183 ps)
     - 0 (worst 138 ps)
   * - registers after the global route stage (ns)
     - not read
     - 2.84 / 3.09 / 3.35 (skew 0.51)
   * - clk_core tree cells
     - 3,106, 58,000 um2
     - 2,546, 55,300 um2
   * - hold buffers in the tree stage
     - 147
     - 121
   * - setup at ss after the global route stage
     - -1.885 ns, 975 endpoints, TNS -505
     - -2.551 ns, 914 endpoints, TNS -437

The worst setup path at the end of ``full2``'s global route stage has about 14 ns of logic in the
13.33 ns period (``g_can_rx[7]`` header to ``u_filter.f1_bypass``), with a 0.39 ns clock skew
against it, so the earlier clock does not remove that miss.

What is not known yet
---------------------

The tree has not been through a detailed route, extraction, ``scripts/clock_tree_check.tcl`` or
sign-off's clocks check, and shift mode was not read. Its latest register is 0.15 to 0.19 ns
inside 3.5 ns, and two global routes of the same database differ by about 0.07 ns. The hubs and
their bounds are numbers for this floorplan, as the old trunk's zones were; a sink with no hub
stops the stage (``clock tree: no hub for band N``), which was seen on a copy with one rule
removed.
