eco-3: antenna and slew repair on the routed layout
===================================================

``full-5`` left 251 nets over the antenna rules and 318 pins over the slew limit at ss, 99 of them
the DMA pass-through outputs ``dma_e_out`` on the east edge, and one shift hold miss. These trials
take the ECO stage of commit c5e1f7d, and two variants of it, to ``full-5``'s routed database
(``5_route.odb``, 1,037 router violations) in scratch folders, at 2 threads for *A* and 4 for
*B* and *C*, beside the detailed route of the sixth pass.

Shift hold
----------

In shift mode the Q-channel request ``can_qreq_n`` missed hold into its synchronizer's first
stage by up to 0.089 ns. That flop is a scan flop, and scan_en holds its SCE pin at 1 in shift, so
its D pin carries no data, as for the register paths into D pins that the shift constraints
already exempt. The exemption now starts at the data ports too (commit c5e1f7d). The shift capture
proof covers the same 16,651 D pins and passes on ``full-5``. The ECO's shift step then reads:

::

   eco: shift before ss_100C_1v60 setup 11.924 tns 0.00 failing 0 hold 0.394 tns 0.00 failing 0
   eco: shift before tt_025C_1v80 setup 14.980 tns 0.00 failing 0 hold 0.126 tns 0.00 failing 0
   eco: shift before ff_n40C_1v95 setup 16.155 tns 0.00 failing 0 hold 0.043 tns 0.00 failing 0

The repair to the 0.05 ns hold margin added two buffers.

Why the DMA outputs keep their slew
-----------------------------------

The registers of the eastbound DMA bundle stand at the west edge beside ``dma_w_in``, and each
drives a single wire, through one ``clkbuf_16`` or ``buf_16``, 2.2 to 2.8 mm to its port. On the
global route of the sixth pass, read with the global route's
parasitics, 298 pins are over the limit at ss, the worst ``dma_e_out[91]`` at 4.47 ns, although
the stage's own ``repair_design`` reported none left. In a session on that database:

.. list-table::
   :header-rows: 1

   * - ``repair_design`` (margins 20%)
     - Found
     - Buffers
     - Pins over the limit after
   * - as in the stage
     - 401 slew, 49 capacitance
     - 150 in 361 nets
     - 104, nearly all ``dma_e_out`` and ``scan_out[7]``
   * - with ``-max_wire_length 1000``
     - the same, and 686 long wires
     - 953 in 842 nets
     - none

The resizer's own wire length limit lets these nets stand, so the limit is set in the global
route stage for the next pass (commit 74c890b). It took 53 s.

Repair on the routed layout
---------------------------

Each trial repairs antennas first, with ``repair_antennas`` on the detailed wires (margin 20%),
then slew and capacitance, then hold, inside an incremental global route, and routes in a session
of its own with 11 iterations.

.. list-table::
   :header-rows: 1

   * - Trial
     - *A*
     - *B*
     - *C*
   * - repair
     - antennas; ``repair_design`` with 20% margins and 1 mm wires; hold
     - antennas; ``repair_design`` with 5% margins and 1.5 mm wires; hold
     - antennas; hold
   * - cells
     - 583 diodes and 605 buffers added, 619 resized
     - 583 diodes and 172 buffers added, 25 resized
     - 583 diodes added
   * - nets routed again (and reset nets stripped)
     - 3,514 (242)
     - 760 (313)
     - 377 (319)
   * - incremental global route
     - 635 s
     - 163 s
     - none needed
   * - router violations, iteration 0
     - 92,038
     - 47,574
     - 17,979
   * - router violations at the end
     - stopped in iteration 1
     - 3,344
     - 2,003
   * - antenna nets after the route
     - not read
     - 50
     - 7
   * - setup at ss after extraction
     - not read
     - -13.124 ns
     - -1.608 ns (1,001 endpoints)
   * - route time
     - not read
     - 65 min
     - 29 min

``repair_antennas`` reads the detailed wires as long as the nets have them. It strips the wires
of each net that gets a diode (388 of 69,279 nets in all three), and the route sessions route
those nets again from their old guides.

*C*'s route ended with 2,003 violations against 1,037. Counted in 200 um squares, the new ones
lie where the old ones are, beside row A's top edge (x 1,400 to 2,000 um, y 600 to 1,000 um: 536
to 1,367) and at the south-west mouth of row A's middle gap (498 to 585). The nets routed again
cross the two places where the global route overflows, and the router cannot lay them there
without shorts, as it could not lay the old ones.

*B*'s setup came out at -13.124 ns on a DMA output, through a ``clkbuf_1`` that drives 0.97 pF
with 18 ns of slew. The nets that ``repair_design`` makes carry no parasitics until the next
extraction (``EST-0027``), so the resizer sized the buffers for their pin loads alone. A buffer
on a long wire of the routed layout is therefore sized blind, which is one more reason to set
the wire limit where the global route gives the resizer its wires.

The whole flow of commit 74c890b (the same stage scripts as 63c5e0e) was then run to the end of
the global route stage in a fresh clone, at 4 threads. Placement gave clk_core -0.777 ns at ss
(389 endpoints) and passed the floorplan check, the trees -0.304 ns. In the global route stage
``repair_design`` found 764 long wires and put in 1,635 buffers in 1,362 nets, and the stage
ended with clk_core at -2.242 ns at ss (1,080 endpoints, against -2.551 ns on 914 without the
limit), hold +0.048 ns at ff, 347 units of overflow before the repair, 69,935 cells and 30.1%.
Read again with the global route's parasitics, 130 pins are over the slew limit at ss, none of
them a DMA output (101 of the 298 without the limit were). The rest are gate inputs, SRAM address
pins and antenna diodes, up to 3.98 ns, and were not diagnosed; the antenna repair runs after
``repair_design`` and may add them.

Outcome
-------

The stage now repairs antennas on the detailed wires, slew with a wire length limit and hold,
and no longer repairs setup, which on ``full-3`` resized 6,176 cells (*eco-2*). It stays out of
the chain to the final stage, because every variant left two to four times the router
violations that it started from. The antenna repair on the routed layout works (251 nets to 7),
so the stage can join the chain once the global route leaves no overflow beside row A.

What went unchecked
-------------------

*A* was stopped to free its cores. No trial's shift slack after the route was read, and neither
was recovery and removal on the reset nets routed again. *B* and *C* ran the stage's scripts from
copies with their settings changed, not through make.
