full-1: the first full pass to GDS and the whole sign-off run
=============================================================

This is the first layout of Sennar-GFW that went through every stage to a GDS and through one
whole ``signoff run`` (both modes, every corner). It is far from clean. We ran it to learn every
class of violation, on the RTL of commit af6c9ff and the flow of commit 32c7395 at 32%
utilization (see *route-3* for why not 44%).

Size and outline
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Scan-inserted standard cells (flops counted as their scan twins)
     - 759,791 um2
   * - Same, plus 7.5% for port, tree and repair buffers
     - 816,776 um2
   * - Macros
     - 2,469,928 um2
   * - Core at the specification's 44%, 1.33:1 (as ``place-4``)
     - 2,398.4 x 1,803.4 um, die 2,418.68 x 1,825.12 um
   * - Core of this pass, sized for 32%, 1.33:1
     - 2,584.74 x 1,942.08 um, die 2,604.98 x 1,963.84 um
   * - Free core of this pass (core minus macros)
     - 2,549,691 um2
   * - Utilization, ``scripts/check_floorplan.tcl``, after placement
     - 31.7% (809,329 um2 of cells), pending against 44%
   * - Cells after placement, after the clock tree
     - 59,167, 63,352

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - placement (scan stitched, 8 chains)
     - clk_core setup at ss -0.389 ns (10 endpoints), hold met
     - about 5 min
   * - clock trees
     - every clock met at ss and ff on estimated wires (clk_core +0.000 ns setup, +0.050 ns hold
       at ff)
     - about 3 min
   * - global route, 15 extra iterations
     - overflow 13,400 (met1 5,795, met2 4,231, met3 2,304, met4 1,070), 8.67 m of wire;
       clk_core setup at ss -2.891 ns (738 endpoints), hold at ff -0.064 ns (36)
     - 7.5 min
   * - detailed route, iterations 0 and 1
     - 180,476 violations after the first iteration, 164,818 after the second
     - 57 min at 6 threads
   * - GDS (KLayout, kit and SRAM layouts merged)
     - 160 MB
     - under 1 min

Timing repair at global route and antenna repair were taken out of the global route stage for
this pass. ``repair_design`` in incremental mode made no progress in 8 minutes, and the first
antenna round inserted 6,649 diodes and was still rerouting their 5,861 nets after 13
minutes. The detailed router was stopped after two iterations for the same reason: each took
about half an hour with 160,000 to 200,000 violations open. The detailed route ran in a copy
of the flow at 6 threads instead of 8, with the committed scripts otherwise.

Sign-off
--------

``signoff run signoff/sennar_gfw.toml -j 12 --record``, on ``6_final.odb`` and
``6_final.gds`` of this pass. The own checks ran on the same database: scan shift passes on all
8 chains (3,251 to 3,252 flops on clk_core, 275, 2,664, 353 and 353), the clock tree script
passes at every corner and mode (clk_core 3.450 ns insertion and 0.672 ns skew at ss in shift,
with parasitics estimated from placement, not extracted), and the four-state run passes on the
RTL and on the synthesized netlist.

The run took 27 minutes, most of it in the DRC deck (1,643 s). Its verdict was SIGNOFF FAIL,
because the pending list still held the rows of the placed-only design: every check whose
row was stale failed on that alone. With the pending list brought up to date and the two
Ethernet stop toggles listed, the same layout was run again (commit 2236841, 27 minutes):
SIGNOFF OPEN, 21 checks passed, and rtl, routing, antenna, drc, lvs, slack, clocks and
electrical open with the same figures. ``runs/signoff.csv`` holds that run's figures. The
figures of the run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants
     - pass (bench 14 of 14, decision rate 99.982%)
   * - gatesim, equiv, structure, placement, macros, grid, corners, parasitics, sdc,
       constrained, exceptions
     - pass
   * - crossings
     - two unlisted crossings (``u_eth0.stop_toggle_reg``, ``u_eth1.stop_toggle_reg``), passes
       once listed
   * - rtl
     - 12 of 16,991 registers and 12 of 582 macro inputs not proved equal to the RTL
   * - power
     - 169.85 mW at tt over the workload run (89.32 mW SRAMs, 30.01 mW clock), estimate
   * - ir
     - 0.62% on VDD, 0.59% on VSS, fed at the 256 strap-end points of each net
   * - routing
     - 35,292 markers (13,630 met1 spacing and more), 6.63 m of wire, 747,771 vias
   * - antenna
     - 1,630 nets
   * - drc
     - 30,747 markers (20,489 m1.2, 5,346 m2.2, 1,841 m3.2, 1,593 m1.7, 521 ct.2, 14 more rules)
   * - lvs
     - 1,232 shorts, 24,936 and 7,790 wires touching the SRAMs' inner met1
   * - slack
     - setup -14.178 ns at ss (3,867 endpoints), -0.547 ns at tt; hold -0.688 ns at ss,
       -0.293 ns at ff in func, -3.403 ns at ss in shift
   * - electrical
     - 35,464 slew and 2,531 capacitance misses at ss
   * - clocks
     - clk_core mean arrival 5.309 ns at ss, 1.835 ns of skew, 40 pins over 150 ps of slew at
       tt, port skew 0.834 ns

The clock tree script passed on this database, but it reads parasitics estimated from
placement, and sign-off's extracted figures show that the tree misses both insertion and skew
on this route. The pass is therefore not counted.

What this pass shows
--------------------

The route is the root of nearly everything that fails. With 13,400 units of global overflow
the detailed router leaves wires over the macros (the LVS check finds 24,936 and 7,790 faults
where a wire touches a macro's inner met1), shorts and spacing violations by the ten thousand,
and long detours. Those detours, with no repair after the tree, give the slew and capacitance
misses (the filter banks' ``din0`` pins at 9.2 ns of slew at ss) and the setup miss (-14.178 ns
at ss, ``u_eth0.u_unpacker.hdr_full_reg`` to a filter bank's ``addr1``). The hold misses at ff
(-0.293 ns in func, -1.233 ns in shift) come from the same unrepaired routing. The checks that
do not depend on the route pass: bench, gate-level simulation, equivalence, structure,
placement, macros, grid, power and IR drop (0.62% on VDD and 0.59% on VSS, fed at the strap
ends). The clock trees miss insertion and skew on the extracted route (clk_core 5.309 ns mean
arrival at ss), partly from the same detours. The crossing check found two
crossings that were not listed (the Ethernet rx stop toggles), now listed as synchronized.

The next step is a floorplan that routes at 44%, since no setting of this flow closes the route
with three full-width macro rows (*route-3*), and then timing and antenna repair on a clean
route.
