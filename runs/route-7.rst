route-7: trials for the fourth full pass
=======================================

These trials start from the third pass (``full-3``, commit cae80ec) and decide the settings of
the fourth. Each ran in a scratch folder at 4 threads, on ``full-3``'s placement (trial ``b1``)
or on the fourth pass's own placement and tree (``full-4``'s ``3_place.odb`` and ``4_cts.odb``).

Wire values against the extraction
----------------------------------

On ``full-3`` the global-route stage repaired every slew it saw, yet sign-off found 29,775 pins
over the 1.0 ns limit at ss, up to 4.8 ns. The worst nets had less than half of their extracted
capacitance in the flow's estimate. Net ``_25425_`` (a nor2b_4 driving one buffer 440 um away,
across row A) is typical::

   global-route estimate   Wire capacitance: 0.21   slew 2.01 ns
   sign-off extraction     Wire capacitance: 0.48   slew 4.63 ns

Over all 62,587 nets the extracted wire capacitance was 2.25 times the estimate, and 2.5 times
on the nets above 50 fF. The flow had no ``set_layer_rc``, so the estimates used the technology
LEF's per-square values, which leave out most of the sidewall and coupling capacitance that
OpenRCX finds in a routed block.

``scripts/fit_layer_rc.py`` now fits each layer's capacitance and resistance per um, and each cut's
resistance, to the routed DEF and the sign-off SPEF of ``full-3``: for the 6,005 nets longer than
300 um, the routed length on each layer against the net's total capacitance and the sum of its
resistors. It writes ``flow/layer_rc.tcl``, which ``read_views`` applies per corner.

.. list-table:: Fitted values at ss_100C_1v60 (median error 5.7% on capacitance, 0.1% on resistance)
   :header-rows: 1

   * - Layer
     - Capacitance (fF/um)
     - Resistance (ohm/um)
     - Technology LEF, one minimum-width wire (fF/um)
   * - met1
     - 0.182
     - 1.67
     - 0.085
   * - met2
     - 0.172
     - 1.67
     - 0.078
   * - met3
     - 0.214
     - 0.232
     - 0.086
   * - met4
     - 0.201
     - 0.232
     - 0.076

The resistance is the extraction's at 100 C, about 1.8 times the LEF's sheet value at ss and
1.3 times at tt.

With these values the timing after the trees, on ``full-3``'s placement (trial ``b1``), read
-4.174 ns at ss before repair; ``repair_design`` fixed 6,509 slew misses with 3,948 buffers and
``repair_timing`` brought setup to -0.118 ns with 975 resized cells, so the repair now works
from figures close to the extraction. The repair margins at global route and after the trees
are 20% on slew and capacitance, for the 6% median error of the fit and the nets that the
detailed route lengthens.

Clock port nets
---------------

clk_core's port is on the north edge and the tree's root buffers sit at the sinks' centre, 1,300
to 1,400 um away. On ``full-3``'s tree the port net carried 0.373 pF with a 1.69 ns slew and
took 1.31 ns at ss before the first buffer. ``clock_tree_synthesis -repair_clock_nets`` left it
alone, and so did ``repair_clock_nets`` with its default limit (``RSZ-0058 Using max wire
length 2235um``). With ``-max_wire_length 600`` it put a buf_16 and a buf_12 on the net, which
then carries 0.109 pF, and the latest register of ``b1`` came 0.55 ns earlier (4.98 to 4.43 ns
at ss on placement estimates). The repair runs after the SRAM clock pins have joined their
leaves, since the leaf search follows tree buffers only: run before it, the first fourth-pass
tree stopped with ``cts: no register leaf on clk_core``.

Antenna repair on the global route
----------------------------------

``repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion`` on ``b1``'s global route
found 2,398 violations and left 11 after five rounds, with 1,340 jumpers and 6,925 diodes; its
incremental routes ended with the overflow that was left. The stage takes about 3 minutes more.

Clock trunks across the macro rows
----------------------------------

On the fourth pass's tree the registers of clk_core arrive at 3.83 to 5.10 ns at ss on
placement estimates, but at 4.67 to 7.05 ns on the global route's, so the skew that the
repairs see grows from 1.27 to 2.38 ns. Comparing every clock net's wire capacitance on the two
estimates finds one large outlier and two smaller ones:

.. list-table::
   :header-rows: 1

   * - Net
     - Placement (pF)
     - Global route (pF)
     - Pins
   * - ``clknet_2_0_0_clk_core_regs``
     - 0.098
     - 0.638
     - driver at (1,108, 768), loads at (1,081, 338) and (1,135, 338)
   * - ``clknet_6_63_0_clk_core_regs``
     - 0.089
     - 0.264
     - across row B at x 2,430
   * - ``clknet_6_62_0_clk_core_regs``
     - 0.165
     - 0.287
     - across row B at x 2,300 to 2,430

The tree builder keeps its buffers off the SRAMs (``CTS-0201 10 blockages from hard placement
blockages and placed macros will be used``; ``-obstruction_aware`` is obsolete in this
version), but its level-2 net on clk_core joins a buffer just above row A to two just below it,
straight across filter bank 1, which blocks met1 to met4. Two trials did not help:

.. list-table::
   :header-rows: 1

   * - Trial
     - clk_core arrivals at ss, global route (ns)
     - Level-2 net (pF)
   * - tree as built, clock nets on met3 and met4
     - 4.67 to 7.05
     - 0.638
   * - clock nets on met2 to met4
     - 4.72 to 7.50
     - 0.58
   * - clock nets on met1 to met4
     - 4.64 to 7.70
     - 0.52
   * - a clkbuf_16 repeater in the nearest gap for each clock net across a row (7 nets)
     - 4.96 to 7.28
     - split

So the clock layers are not the cause, and a repeater in a gap adds as much delay as it saves.

The latest register on the global route's estimate shows the rest of the spread. It sits behind
a CAN queue entry's clock gate, and its clock path at ss reads::

   clk_core (in)                          0.238 pF   0.847 ns
   wire8716/X (buf_12, port repeater)     0.245 pF   0.768
   wire8715/X (buf_16, port repeater)     0.116 pF   0.480
   wire8714/X (buf_8, port repeater)      0.069 pF   0.350
   clkbuf_0_clk_core/X                               0.428
   clkbuf_1_0__f_clk_core/X                          0.369
   wire8718/X (buf_12, repeater)          0.663 pF   0.768
   clkbuf_leaf_22_clk_core/X                         1.271
   clkdelay_clk_core_28743/X (balance)               0.323
   clkdelay_clk_core_428783/X (balance)              0.248
   ...g_entry[0].u_gate.u_cell/GCLK                  0.343
   two tree levels under the gate                    0.791
   value[1]_reg/CLK                                  7.053

The port net and its repeaters cross rows C and B on their way from the north edge, so the 600
um limit that served on placement estimates leaves 2.4 ns before the root on the global route
(2.1 ns on ``full-3``). The clock gates' own tree crosses row A as well (0.663 pF on one net),
and ``flow/clock_balance.tcl``, which works on placement estimates, delayed this gate's branch
by two buffers although the global route makes it the latest. Every part of the spread comes
from wires that the macro rows lengthen after the tree is built. The trees stay as built for the
fourth pass: the trunk has to be planned round the rows (a column of repeaters down a gap from
the port, and a top level whose branches meet in the gaps), and the balance has to read the
global route.

A trunk planned round the rows
------------------------------

A trunk built by script then replaced the tree builder's top levels on clk_core
(``flow/clock_trunk.tcl``). The pin moves to the east edge in channel AB (y 968.66 um, between
``dma_e_in[33]`` and ``dma_e_in[34]``), so the port net crosses no row. Seven ``clkbuf_16`` form
the trunk: a repeater at x 2,700, a root at (1,500, 968), west, centre and east buffers (the
centre one down in row A's middle gap) and two at the foot of row B's gaps. Thirteen taps sit at
the centroids of their sinks: nine for the registers, in zones that no net has to leave through a
row (the south band with row A's lower gaps, channel AB with the gaps' inner halves, and the
columns of rows B and C), and four for the clock gates, grouped where the gates cluster, which
drive the gates directly. ``clock_tree_synthesis -clk_nets`` then builds only below the register
taps and the gates' outputs, and the other four clocks as before. clk_core's branches are balanced
on the global route's estimates (``balance_routed`` in ``flow/clock_balance.tcl``): each round
routes the whole block, reads every tap's and gate's median arrival and puts ``clkbuf_2`` cells
(about 0.22 ns each at ss) ahead of the early ones, towards the latest branch's median on the
first route.

These trials moved the pin in the database after placement and ran the tree stage on
``full-4``'s placement. Register clock-pin arrivals of clk_core at ss (13,026 pins, SRAM clock
pins included), min / median / max in ns:

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement estimates
     - Global route estimates
   * - tree builder's trunk (``full-4``)
     - 4.238 / 4.641 / 5.104
     - 5.165 / 5.695 / 7.053
   * - planned trunk, pin east, SRAM pins within 100 um of a leaf
     - 4.261 / 4.483 / 4.706
     - 4.540 / 4.777 / 5.021
   * - as above, SRAM pins within 40 um, a buffer at the macro beyond 400 um
     - 4.200 / 4.471 / 4.814
     - 4.586 / 4.795 / 5.169

The spread on the global route falls from 1.89 to 0.58 ns. The second variant is the one taken,
because the first left the clock pins of configuration bank 0 and payload bank 1 at 0.25 and
0.16 ns of slew at tt, over sign-off's 150 ps. After the stage's repair clk_core's setup at ss
was -0.019 ns on placement estimates (one endpoint, against -0.173 ns and 16), and hold repair
took 114 buffers against 428. The trunk uses 7 buffers and 13 taps, and the tree 3,320 cells in
all against about 3,359. The other clocks keep their limits (clk_fab 3.61 to 4.15 ns, clk_can
2.58 to 3.04, rx_clk0 2.54 to 2.61 and rx_clk1 2.09 to 2.15 at ss on the global route).

Insertion stays near 5 ns. On placement estimates the latest register's path spends 0.57 ns in
the repeater that drives 1,200 um to the root, 0.77 ns in the root with its three 1,400 um
branches, 0.80 ns in the west trunk buffer and 0.43 ns in the tap, then about 0.45 ns in each of
four tree levels. The stage from each tap to the tree builder's own root buffer beside it is
spent for nothing, so the taps should become the tree roots, and lighter trunk nets would cut the
slew into each stage. These were not tried.

The balance rounds route the whole block each time and add about 7 minutes to the stage. The
trunk's zones and coordinates are written for this floorplan, and the script stops if the pin is
not on the east edge in channel AB (seen on the placement with the pin still north:
``trunk: clk_core pin at (1432.7, 2124.1), not on the east edge in channel AB``).

The trunk at global route
-------------------------

Run ``b4`` then took the trunk through the flow as committed, from the floorplan with the pin in
channel AB to the end of the global route stage, at 4 threads in a scratch folder; the floorplan
check passes on its placement. Against ``full-4`` at the same stage:

.. list-table::
   :header-rows: 1

   * - Global route stage
     - ``full-4`` (tree builder's trunk)
     - ``b4`` (planned trunk)
   * - clk_core registers at ss after the tree's balance (global route estimates)
     - 4.67 to 7.05 ns
     - 4.57 to 5.15 ns
   * - overflow before repair
     - 164
     - 190
   * - setup at ss after ``repair_timing``
     - -1.928 ns
     - -1.218 ns
   * - at the end of the stage, setup at ss
     - -2.895 ns (1,541 endpoints, TNS -1,106)
     - -1.885 ns (975 endpoints, TNS -505)
   * - at the end of the stage, hold at ss / ff
     - -0.353 / -0.164 ns
     - 0.410 / 0.068 ns
   * - cells after the stage
     - 70,424
     - 69,723

In both runs the antenna repair, which comes after the timing repair, costs about 0.7 to 1.0 ns
of setup: its jumpers and diodes land on nets that the repair had just
sized (5,162 and 5,122 diodes, 1,124 and 1,138 jumpers; 7 and 12 violations left). A trial on ``b4``'s global-route database shows most of that loss is design rules. Inside an
incremental global route, ``repair_design`` found 382 slew and 48 capacitance misses that the
jumpers and diodes had made, fixed 327 nets with 128 buffers, and setup came back from -1.89 to
-1.293 ns at ss. ``repair_timing`` in the same incremental route then stopped the session::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (168, 48) usage=65535 limit=3000

So the global route stage should run ``repair_design`` again after the antenna repair; a setup
repair there needs another way than the incremental route. Not yet in the flow.
