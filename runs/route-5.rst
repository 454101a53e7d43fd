route-5: the utilization at which the three rows route best
=============================================================

With the fenced bands of ``route-4`` set aside, closure goes on with the three-row arrangement of
``place-4`` (unfenced). These trials look for the utilization at which its global route comes
nearest to clean, and test two changes that the congestion maps of ``route-4`` suggested. Each
trial is synthesis (commit af4694d), floorplan, placement and the global route trial on a copy
at 4 threads, with the router reserving 25% of met1, 20% of met2 and 5% of met3 and met4.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Utilization
     - Overflow
     - Wirelength (m)
     - clk_core setup at ss, placed (ns)
   * - ``u32n``
     - none (the arrangement of ``full-1``)
     - 31.7%
     - 5,377
     - 8.01
     - -0.058
   * - ``u28n``
     - none
     - 27.8%
     - 6,465
     - 8.00
     - -0.067
   * - ``u24n``
     - none
     - 23.8%
     - 2,940
     - 7.98
     - -0.090
   * - ``k32``
     - hard blockage over row A's gaps, their taps removed
     - 31.9%
     - 6,535
     - 8.24
     - not read
   * - ``k32d``
     - ``k32`` with the eastbound DMA bundle over the north band (north band 17% of the bands)
     - 32.0%
     - 21,845
     - 8.56
     - not read
   * - ``k36d``
     - ``k32d`` at 36%
     - 36.0%
     - 36,242
     - 8.59
     - not read

Where the overflow lies, from the trial's congestion report (units):

.. list-table::
   :header-rows: 1

   * - Place
     - ``u32n``
     - ``u24n``
     - ``k32``
   * - south band, horizontal
     - 1,476
     - 724
     - 1,708
   * - over row A
     - 2,658
     - 913
     - 3,011
   * - channel AB, horizontal
     - 560
     - 609
     - 1,351

In ``u32n`` the south band's horizontal overflow sits in the middle of the band (x 600 to
1,200 um), where the eight CAN receive FIFOs' read data converge on the payload write port and
the arbiter, and where the eastbound DMA bundle passes (``dma_e_out`` is named at 2,337 of the
overflowing places there). Keeping cells out of row A's gaps (``k32``) emptied them (0% placed
density, from 48%) but did not lower the overflow over row A: the crossing wires alone fill the
gaps' tracks, and the displaced cells raised channel AB's horizontal overflow. Moving the
eastbound DMA bundle north sent its 112 wires and the logic that follows the registers across
rows B and C.

The overflow does not fall steadily with the utilization (``u28n`` is worse than ``u32n``), since
it sits at a few fixed crossings whose share of the tracks changes little with the core size.
Only at 24% did it halve.

Decision
--------

The core is sized for 24%, the unfenced three rows with the DMA bundle split as before. No
utilization tried gives a clean global route trial, so this is the utilization at which the
route comes nearest, not one at which it routes clean. Neither keep-out nor the moved DMA bundle
is adopted.

Target density (after ``full-2``)
---------------------------------

The routed picture of ``full-2`` showed the cells packed in the middle of the die at the
placer's target density of 0.60 while the sides stayed empty (see the run record *full-2*).
Trial ``d24`` repeats ``u24n`` with ``place_density`` 0.40 and nothing else changed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Target density
     - Utilization
     - Overflow
     - Placed density, south band / row A / channel AB
     - clk_core setup at ss, placed (ns)
   * - ``u24n``
     - 0.60
     - 23.8%
     - 2,940
     - 36.6% / 42.1% / 24.4%
     - -0.090
   * - ``d24``
     - 0.40
     - 24.0%
     - 291 (166 in row A's gaps, 101 over row A)
     - 29.6% / 35.2% / 28.7%
     - -0.070
   * - ``d32``
     - 0.40
     - 32%
     - 2,341 (5,377 at 0.60)
     - not read
     - -0.072
   * - ``d40``
     - 0.47
     - 40%
     - 47,225 (41,336 at 0.60 in ``u40`` of ``route-3``, older netlist)
     - not read
     - -0.441

At 24% a tenth of the overflow, for the same wirelength and placed timing, and at 32% less than
half. At 40% the lower density does not help: the bands are then nearly as full as the target. The target density, not the
arrangement or the core size, set most of the overflow at 24%, and the trials at 32% and 44%
in this record were all run at 0.60. The next pass adopts a lower target density at 24% and
looks between 24% and 32% for the highest utilization that routes clean with it.
