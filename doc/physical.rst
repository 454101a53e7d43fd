Physical design
===============

The block is one flat level with ten SRAM macros in three full-width rows and the standard
cells in the four bands between and around them. Signals route on met1 to met4, and the power
grid uses met1 rails, met4 straps and met5 straps. The flow settings quoted here are in
``flow/config.tcl``, and the scripts are ``flow/floorplan.tcl`` and ``flow/pdn.tcl``.

Outline
-------

The macros cover 2,469,928 um2: six 512x32 macros of 683.1 x 416.54 um and four 256x32 macros
of 479.78 x 397.5 um. The specification sizes the core so that the scan-inserted standard cells
take 44% of the area that the macros leave free, at an aspect ratio of 1.33:1. The floorplan
script measures the synthesized netlist, counting every flop at the area of its scan twin, adds
7.5% for the port, tree and repair buffers of placement, and divides by the target utilization
(``target_utilization``), 0.44 at first and 0.24 now, as explained below.

For the first full netlist this gave 810,285 um2 of scan cells and 871,056 um2 once placed, so
the free area is 1,979,700 um2 and the core 2,432.94 x 1,827.84 um (4.45 mm2). The plan's first
cut of 2,160 x 1,616 um assumed 38,000 cells, and the specification's section on size explains
the difference. At the first placement the standard cells filled 43.8% of the free area.

At 44% the placed design does not route. Global routing overflowed by 26,949 units at best, and
by 60,000 and more with the router's default reserve for pin access, in every arrangement we
tried: the three rows with other densities, keep-outs and a split filter row, the rows stacked
against the north edge with one large south region (run records *route-1* to *route-3*), and
bands that hold each unit beside its pins with fences during global placement (*route-4*, best
127,270 units at 44%).

The fenced bands showed why. The CAN channels, the Ethernet ports, the arbiter, the filter and
the release stage together are 546,000 um2 of cells, two thirds of the design, and 2,565 nets
join them to supervision, the payload and table ports, the counters and the switch. Held south
of row A, every one of those nets crosses row A, whose gaps give about 1,330 vertical tracks at
44% and 1,840 at 32% after the router's reserve. Unfenced, the placer spreads that logic over
the south band, channel AB and row A's gaps, so that fewer wires cross, and the route is
better, but the crossing still fills row A's gaps and the middle of the south band.

The flow therefore sizes the core for 24% (``target_utilization``), the utilization at which
the global route trial came nearest to clean (2,940 units, against 5,377 at 32%, *route-5*).
This gives a core of 2,794.50 x 2,102.56 um. Global routing reserves 25% of met1, 20% of met2
and 5% of met3 and met4. The 44% target and the outline that follows from it stay open.

Global placement runs at a target density of 0.40 (``place_density``). The placer packs cells up
to its target, and at 0.60, the value chosen for the 44% core, the middle of the 24% core filled
to it while the sides stayed empty. At 0.40 the cells spread over the bands, and the global route
trial overflows by 291 units (*route-5*).

Units and their pins
--------------------

The table gives the cell area of each unit at the first fenced placement (gates counted with
the unit whose flops they drive), the edge its pins are on, the macro faces it uses and the
widest buses it exchanges with other units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cell area (um2)
     - Pins
     - Macro faces
     - Widest buses to other units
   * - CAN receive, 8 channels
     - 141,900
     - south, channel order
     - none
     - 8 x 33 bits of FIFO read data to the arbiter and payload write port
   * - CAN queues, 8
     - 141,900
     - none
     - none
     - 47-bit insert bus from the release stage, 46-bit head to each transmit engine
   * - CAN transmit, 8 channels
     - 86,300
     - south, channel order
     - payload read data (top face of row B, bottom face of row C, both into channel BC)
     - 32-bit payload read data, 12-bit read request each
   * - release stage
     - 82,700
     - none
     - none
     - descriptors to the queues and the switch
   * - registers and counters
     - 75,800
     - north (AHB)
     - configuration port 0 (north face of row C, MX)
     - 4-bit event increments from every unit, 32-bit table access
   * - switch transmit
     - 40,400
     - north, east half
     - payload read data
     - 32-bit payload data, descriptors
   * - Ethernet ports, 2
     - 67,200
     - south, middle
     - none
     - headers and payload words to the arbiter
   * - supervision
     - 24,000
     - none
     - configuration and state read ports (channel BC), state write port (channel AB)
     - 10-bit rule in, decision out
   * - filter
     - 19,300
     - none
     - lookup read data (bottom face of row A, MX), table port (top face)
     - 4 x 32-bit read data, 43-bit header
   * - slot pool, payload ports, buffer top
     - 48,900
     - none
     - payload write and read ports (rows B and C)
     - 32-bit payload write and read data

Macro rows
----------

.. list-table::
   :header-rows: 1

   * - Band or row, south to north
     - Contents
   * - south band (40% of the band height)
     - CAN receive and transmit crossings, Ethernet packers, eastbound DMA wires on met3
   * - row A
     - filter banks 0 to 3 (256x32), MX
   * - channel AB (48%)
     - unpackers, arbiter, filter compare, release stage, CAN queues, buffer, westbound DMA
   * - row B
     - state 0, state 1, payload 0 (east), R0
   * - channel BC (7%)
     - supervision and payload read muxes
   * - row C
     - configuration 0, configuration 1, payload 1 (east), MX
   * - north band (5%)
     - AHB slave, registers and counters, switch transmit

Row A is mirrored (MX). The filter banks' lookup read data (``dout1``, ``clk1``, ``addr1[0]``)
then face the south band, where the filter's read registers sit, and the table port (``din0``,
``dout0``, ``wmask0``) and most lookup address bits face channel AB. Unmirrored, the table port's
70 wires per bank crossed the row as well. Row B faces channel BC with its read ports, and row
C is mirrored so that the configuration read ports face the same channel from above. The state
write-back therefore travels round the state macro from channel BC to channel AB.

The macros in a row are spread evenly between side strips of 20 um. At 15 um the rows beside a
macro were 11 um long after the halo and left cells more than 15 um from a tap. Each macro's top
edge is set about 0.4 um above a multiple of 6.9 um (``macro_top_offset``), the global router's
tile, and then moved up by less than one met3 pitch so that the side pins land on met3 tracks. The
offset matters along row A's top edge, where its SRAM pins lie. With that edge 1.09 um above the
line the global route after the trees overflowed by 353 units, 260 of them in the row of tiles
along it, and at 0.41 um by 48 over the whole die (*route-6*). A halo of 4 um surrounds each macro,
and soft blockages 20 um deep keep logic out of the gap mouths, where global routing would
otherwise overflow.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north, west half
     - ``clk_fab`` and the AHB-Lite slave
   * - north, middle
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - north, east half
     - switch stream
   * - south
     - CAN channels 0 to 7 in order, with the Ethernet ports, their clocks, ``clk_can`` and the
       Q-channel in the middle
   * - west and east, beside the south band
     - ``dma_w_in`` (west) and ``dma_e_out`` (east), 112 bits
   * - west and east, beside channel AB
     - ``dma_e_in`` (east) and ``dma_w_out`` (west), 68 bits, with ``clk_core`` on the east edge
       between ``dma_e_in[33]`` and ``dma_e_in[34]``

North and south pins are on met2, west and east pins on met3, on every other track. The DMA
bundle is split between the two bands so that neither carries more than 60% of its met3 tracks
in DMA wires.

Power grid
----------

The standard-cell rows have met1 rails. Met4 straps 1.6 um wide at an 80 um pitch and met5 straps
1.6 um wide at a 60 um pitch cover the core, and the met5 straps that pass over a macro drop onto
its met4 supply bars. The straps run out to the die edge, where they form the block's supply pins
(``VDD`` and ``VSS``): met5 on the west and east edges, met4 on the north and south edges.

Clock trees
-----------

Each of the five clocks has its own tree. The tree builder builds the four smaller ones from their
ports, with a ``clkbuf_16`` root and ``clkbuf_8`` and ``clkbuf_16`` buffers over clustered sinks.
``clk_core``'s tree is built by hand in ``flow/clock_trunk.tcl``. Each reset synchronizer is
clocked from a leaf of its own domain. The clock nets keep the default routing rule, because the
global router turned a spacing rule off net by net and reran its iterations (``GRT-0273``,
*route-6*).

``clk_core`` spans the die, and the macro rows lengthen every wire that crosses them. The tree
builder's trunk crossed them straight, and on the fourth full pass the registers arrived at 4.67 to
7.05 ns at ss on the global route's estimates (*route-7*). A trunk planned round the rows, with the
tree builder below its taps, still gave 4.61 to 5.20 ns (run *b4*). At ss a chain of ``clkbuf_16``
in which each buffer drives one wire covers 0.5 to 0.6 ns a millimetre. The farthest registers are
about 3.4 mm from the pin round the rows, and the farthest SRAM clock pin 3.84 mm. A buffer at the
pin, two express stages, a zone root and a leaf then take 3.2 to 3.3 ns on the global route, which
leaves no room under 3.5 ns for another stage on that path (*cts-3*).

The hand-built tree has a ``clkbuf_16`` at the pin, on the east edge in channel AB, and express
lines of ``clkbuf_16`` that each drive a single wire to 13 hubs. The hubs stand in channel AB, at
row A's gap mouths and in row B's gaps, and hold 116 zone roots. The script finds their places
from the core, the macro rows and the pin, and stops on a floorplan that it cannot serve. Below them, recursive bisection
forms leaves of at most 16 registers within 90 um. Clock gates outside the north have zone roots
of their own, and a gate's registers go in leaves of 12 within 100 um, in sets of four behind a
``clkbuf_16`` beside the gate, which gives 1,780 leaves in all. *Sennar-GFW specification*,
section Clock trees, gives the hubs and the sizes.

``clk_core``'s SRAM clock pins are taken off their net before the trees are built and become leaf
sinks that weigh as much as three registers, so the macros are not clocked ahead of the flops that
read them. The other clocks have no SRAM clock pins. One added later would be hung on the nearest
register leaf of its own tree once the trees are built.

The other clocks' ports sit on the die's edges, away from their roots at the sinks' centres. Their
port nets are repaired with a 600 um wire limit, since the repair's own limit (2,235 um) leaves such
a net unbuffered, as it left ``clk_core``'s at 0.37 pF and 1.3 ns at ss under the tree builder.
``clk_core``'s port drives only the buffer at the pin and is kept out of that repair.

``clk_core``'s branches, each a zone root's registers or a clock gate's, are balanced on the global
route's estimates, because placement's miss the detours round the rows. ``flow/clock_balance.tcl``
puts ``clkbuf_2`` buffers (about 0.22 ns each at ss) ahead of every branch whose median arrival is
0.15 ns or more before the latest, as many as fit and rounded down, in two rounds. On the present
design the registers then arrive at 2.832 to 3.546 ns at ss on the global route's estimates, the
latest branch (``clkzone_S1_8_net``, below hub S1) 0.046 ns over 3.5 ns; hub S1's branches arrive
later after each round though none of them is delayed, a cause not yet traced (*full-16*). On
the routed layout's extraction the check below reads them at 2.734 to 3.806 ns at ss, 1.073 ns
of skew, the latest a CAN receive register, ``g_can_rx[3].u_can_rx.first_word[12]_reg``, while
the mean is 3.134 ns; tt, ff and the other clocks pass (*full-17*).

Insertion delay must stay within 3.5 ns on ``clk_core`` and 4.0 ns on the other clocks, and skew
within 0.7 ns in every domain. ``scripts/clock_tree_check.tcl`` measures both over every sink,
macro clock pins included, at each corner and mode, on the extracted parasitics of the final
layout.

The tree stage splits each branch that feeds a leaf clone, so that a second driver takes its far
half; with clones on one branch net its other leaves came 0.2 ns later (*cts-5*). The ECO
figures below come from the layout of *full-14* (the RTL before the receive packer change,
the hubs within 2 um of the places derived now). There the check reads clk_core at 2.722 to
3.467 ns at ss, 0.745 ns of skew, where some clock wires go round the full tiles beside row A;
the ECO stage's skew step (below) takes it to 2.800 to 3.467 ns, 0.667 ns, and the check then
passes at every corner and mode (*eco-4*). The other clocks pass at ss: clk_can with 0.647 ns of
skew and clk_fab with 0.592 ns, latest 3.856 ns against 4.0 (*full-14*).

Timing repair and routing
-------------------------

The parasitic estimates before routing use wire values per layer and corner fitted to the
sign-off extraction of the third pass (``scripts/fit_layer_rc.py`` writes ``flow/layer_rc.tcl``).
The technology LEF's values gave about 40% of the extracted capacitance on long nets, so the
repairs left slews that the routed layout exceeded by up to four times. At ss the fit gives
0.17 to 0.21 fF/um on met1 to met4 and 1.67 ohm/um on met1 and met2, 0.23 ohm/um on met3 and met4.

Timing is repaired after placement, after the clock trees and at global route, with margins of
20% on slew and capacitance for the fit's error and the nets that detailed routing lengthens.
The global route stage repairs design rules, setup and hold on the global route's parasitics and
routes the changed nets in one incremental route. That route must be allowed to end with the
overflow left by the first, or it stops with ``GRT-0232``. Antennas are then repaired on the
global route with diodes and jumpers (``repair_antennas -ratio_margin 30 -allow_congestion``),
before the detailed route: a repair after it costs a second detailed route of the whole design.
Every global route of the stage runs up to 100 rip-up rounds and stops when no overflow is left:
at 10 rounds the first route left 283 units on tiles over filter banks 1 and 2, where no layer
has a track, and the detailed route piled 390 of its 435 violations at those banks' corners
(run record *route-13*). Without overflow the router lays a few nets that cross row A round it,
so the stage repairs setup a second time on the routes as laid, ahead of the incremental route
in which slew and hold are repaired again (*timing-4*). The setup repair cannot run inside that
incremental route: there it stops the stage with ``GRT-0228``. On the present design the stage
ends with no overflow and setup at -2.477 ns at ss on 548 endpoints (*full-16*).

Detailed routing is capped at 40 iterations, so that a route that does not converge still ends
with a database and its report; the router stops by itself when no violation is left. On
*full-14* it ended with none after 28 iterations in 1 hour 27 minutes, the last violations at
the pins of a cluster of ``a222oi_1`` cells at row A's south-west mouth, and sign-off's routing,
DRC and LVS checks pass on that layout. On the present design it ends with none after 29
iterations in 3 hours 23 minutes: the first ends with 113,445 violations, using 11 of the 12
threads for 16 minutes, and from the tenth on few workers are busy (*full-17*).

The ECO stage (``make eco``) works on the routed layout with extracted parasitics, in three
sessions of one mode each, because the resizer saw only one mode's violations with both loaded. The
first repairs hold in shift, the second trims clock skew and repairs hold in the functional mode
and routes the changes with incremental global and detailed routing, and the third reports the
shift slack of the result. Its database is the final stage's source. The skew
step reads every domain's sinks at the slow corner; where some arrive earlier than the latest
less 0.7 ns, it finds the highest buffer whose sinks are all that early and steps it down one
size at a time until they lie 0.1 ns inside the limit. On *full-14*'s route that is one
``clkbuf_16`` below a CAN queue entry's clock gate, stepped to ``clkbuf_4`` (*eco-4*). The step
never speeds a late sink and does not look at insertion delay: on the present design's route,
with one register at 3.806 ns, it stepped down 330 buffers above 6,354 early sinks for 0.954 ns
of skew, and setup at ss fell from -2.589 to -2.620 ns (*full-17*). The route session strips the nets on reset and set pins from the start,
because the router stops with ``DRT-1231`` on ``RESET_B`` pins in any session on a routed
layout, even with nothing changed (*full-14*), and routes up to 40 iterations; if violations are
left, the nets in their markers that still had old wires lose them and the route starts again.
Antenna and slew repair are not in the stage: with a diode on each antenna net the route stayed
at about 545 violations, ``repair_design`` put a ``clkbuf_1`` on a
net that routed at 0.18 pF and cost a path 0.77 ns, and buffers beside the slow nets' drivers left
12 shorts at the ``a222oi_1`` cluster (*eco-4*).

Scan
----

Every flop is replaced by its scan twin after the floorplan, and eight chains are stitched by
location after global placement: four in ``clk_core`` and one in each other domain, so no chain
mixes domains. No chain ends on a synchronizer's first stage.

Timing budgets
--------------

At the slow corner with 5% OCV and 0.4 ns of uncertainty, ``clk_core`` leaves about 12.5 ns a
stage. The SRAM read data come about 0.5 ns after the falling edge (1.1 times that with the
derate for a typical-only view), so a read register next to the macro has nearly 6 ns to spare.
The switch stream leaves 6.8 ns between pin and flop after its 6.5 ns budget, so those flops sit
in the north band. The DMA leaves 8.6 ns on each side of its register stage in ``clk_fab``,
across half the die.
