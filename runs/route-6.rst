route-6: trials for the third full pass
=======================================

These trials start from the ``d24`` placement of ``route-5`` (24% core, target density 0.40,
netlist of commit 2f610f6) and decide the settings of the third full pass. Each ran in a scratch
copy of the flow at 3 or 4 threads. Overflow is the global router's total with the flow's layer
adjustments (met1 0.25, met2 0.2, met3 and met4 0.05).

After the trees
---------------

The clock trees and their repair on ``d24`` left the global route at 353 units of overflow,
against 5,412 in ``full-2``. The flow's timing repair on the global route then ran
``repair_design`` (613 cells resized in about 2 minutes), but the incremental route that
follows it was still in its maze-routing loop after 15 minutes (``FastRouteCore::mazeRouteMSMD``
under ``GlobalRouter::endIncremental`` in the stack) and the trial was stopped. The incremental
router keeps ripping up and rerouting while overflow is left, so the repair at global route
needs a route with next to no overflow.

Where the overflow sat
----------------------

Of the 353 units, 260 were vertical overflow in one row of global-route tiles, the one that
holds the pins along row A's top edge (y 759.0 to 765.9 um)::

   violation type: Vertical congestion
       srcs: net:u_filter.g_bank\[2\].u_bank.read_data0\[16\] net:...read_data0\[18\] ...
       comment: capacity:2 usage:5 overflow:3
       bbox = (1766.4000, 759.0000) - (1773.3000, 765.9000)

Row A is mirrored, so the SRAMs' met4 pins (1.06 um deep) lie along its top edge, which was
1.09 um above the 6.9 um tile line at 759.0 um. Moving row A's macros in the placed database and
routing again gave:

.. list-table::
   :header-rows: 1

   * - Row A top edge above the tile line
     - Overflow
   * - 1.09 um (as placed)
     - 353
   * - 4.0 um
     - 403
   * - 2.0 um
     - 332
   * - 0.8 um
     - 293
   * - 0.41 um (on the met3 track grid)
     - 48
   * - 0.3 um
     - 46
   * - -0.27 um (on the met3 track grid)
     - 44

With the top edge 0.41 um above the line, rows B and C unchanged, the overflow is 48 over the
whole die. Moving row B's bottom edge from 1.99 um below a line to 0.05 um above one raised it
to 98 (80 of it along row B), so row B stays. The flow now sets each row's top edge 0.4 um
above a tile line before moving it onto the met3 track grid (``macro_top_offset``), which puts
row A at 759.41 um and row C at 2,070.45 um and leaves row B where it was.

Target density and the gaps
---------------------------

Two placements on the old row positions, judged by the route trial before the trees:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from ``d24``
     - Overflow
     - clk_core setup at ss, placed (ns)
   * - ``d24``
     - none
     - 291
     - -0.070
   * - ``x2``
     - soft blockage over the whole of every macro gap
     - 301 (80 of it moved to row C)
     - -0.088
   * - ``x3``
     - target density 0.30
     - 233
     - -0.194

Neither change touched the pin-edge overflow, which was most of what was left, so neither is
adopted.

Clock trees
-----------

Latency at ss on placement estimates (``report_clock_latency``, and the worst rise arrival at
each register clock pin), for clk_core:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree settings
     - Registers' arrivals (ns)
     - Latest sink, SRAMs included (ns)
   * - ``x1``
     - clkbuf_4 and clkbuf_8 (as in ``full-2``)
     - 2.93 to 3.60
     - 3.60
   * - ``c1``
     - clkbuf_8 and clkbuf_16
     - 2.71 to 3.39
     - 3.39
   * - ``c2``
     - as ``c1``, clusters of 30 within 100 um
     - not read
     - 3.41
   * - ``c3``
     - clkbuf_4 and clkbuf_8, clusters of 30 within 100 um, balanced levels
     - not read
     - 3.55

The flow takes ``c1``'s buffers. The clk_core port is on the north edge, and its registers'
centroid is at (1,550, 787) um, so the trunk alone crosses about 1.3 mm of die, which sets most
of the 2.7 ns before the first register.

The spread in ``c1`` comes from the clock gates. About 1,300 registers behind gates of the
release places and the CAN queue entries arrive at 2.7 to 2.8 ns, the ungated registers at 3.2
to 3.3 ns. ``flow/clock_balance.tcl`` puts clkbuf_2 buffers ahead of every gate whose registers'
median arrival is more than 0.12 ns before the ungated median, one round at a time. On ``c1`` it
took four rounds and 68 buffers, and the registers then arrive at 3.08 to 3.39 ns (0.31 ns
spread, from 0.68). The other four clocks had no early gate.

Clock net spacing rule
----------------------

The rule of ``full-2`` (met3 and met4, 0.3 um wide at 0.6 um spacing) went again on the 392 trunk
nets of the third pass's trees, whose route without it overflowed by 96. The global router again
turned the rule off net by net to reduce congestion (``GRT-0273 Disabled NDR (to reduce
congestion) for net: clknet_6_37_0_clk_core_regs``, six nets) and reran its iterations each
time; it had not finished after 10 minutes, against 2 without the rule, and was stopped. The
trees stay on the default rule, on met3 and met4.

Repair at global route
----------------------

On the third pass the incremental route after ``repair_design`` ended with
``[ERROR GRT-0232] Routing congestion too high`` after 6 minutes: with overflow left, the
incremental router fails unless it may end congested. The stage now passes ``-allow_congestion``
to both incremental routes.

Router reserve
--------------

The first detailed iteration of the third pass had 45,137 met1 shorts. Routing the same trees
globally with a larger pin-access reserve (met1 0.45, met2 0.35, met3 and met4 0.1) raised the
overflow from 85 to 2,709 (met1 1,122, met2 683, met3 637, met4 267), so the reserve stays at
met1 0.25, met2 0.2, met3 and met4 0.05, and the detailed router has to find the room.

Cell padding
------------

Two sites of padding on each side of every cell (``cell_padding``), in global placement and
every legalization after it, is the other remedy for met1 crowding between neighbours. Its
placement (``full-3p``, commit c8313aa) reached clk_core -0.205 ns at ss, placed, and its global
route after the trees overflowed by 58, against 85 without padding. Its first detailed iteration
ended with 89,845 violations (40,160 met1 shorts), against 93,471 (45,137) without padding. By
then the unpadded route had come down to 927 after ten iterations, so the padded run was stopped
and the padding taken out again.
