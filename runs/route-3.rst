route-3: arrangements, utilization and layer adjustments against global route overflow
=======================================================================================

``route-1`` and ``route-2`` left the 44% outline at 63,759 units of global route overflow. In
this round we tried three further arrangements at 44%, then the utilization and the router's
layer adjustments, each as floorplan, placement and the global route trial of the committed
flow (commit 18ccc0f, synthesized netlist of that commit) on a copy at 4 threads. The trials
are not committed as flow settings, apart from the one adopted at the end.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from ``place-4``
     - Utilization
     - Overflow
   * - ``v1``
     - CAN pins packed into the middle half of the south edge, in channel order
     - 43.6%
     - 59,758
   * - ``v2``
     - routability-driven global placement
     - 44.1%
     - 89,528
   * - ``s1``
     - filter banks in two pairs at the row ends, one 378 um opening in the middle of row A
     - 43.6%
     - 60,614
   * - ``p1``
     - all three rows stacked against the north band with 30 um gaps, one south region
       413 um high and an east column 267 um wide
     - 44.1%
     - 172,878
   * - ``p2``
     - ``p1`` with row A unmirrored, its table port facing the south region
     - 44.1%
     - 169,926
   * - ``p3``
     - ``p2`` with no rows north of the stack and the AHB, switch and test pins over the east
       column
     - 44.0%
     - 158,891
   * - ``p4``
     - ``p3`` with the registers fenced into the east column for global placement
     - not placed
     - not run
   * - ``adj``
     - ``place-4`` routed with adjustments of 0.25, 0.2, 0.05 and 0.05 on met1 to met4 (from
       0.45, 0.35, 0.1 and 0.1)
     - 43.6%
     - 26,949
   * - ``u40``
     - ``v1`` with the core sized for 40%
     - 39.6%
     - 41,336
   * - ``u36``
     - core sized for 36%
     - 35.7%
     - 37,964
   * - ``u32``
     - core sized for 32%
     - 31.7%
     - 29,600
   * - ``u32adj``
     - ``u32`` routed with the lower adjustments of ``adj``
     - 31.7%
     - 6,466

``p4`` did not place. The fence held 1,481 register flops and the 3,705 gates whose whole
fanout lies inside it (65,832 um2). Kept through legalization, it stopped on 18 port buffers
that could not leave it (``DPL-0036``). Removed after global placement, it legalized, but
the placer diverged (``GPL-0305``) once hard blockages covered the gaps that have no rows, and
with blockages over whole rows it counted the macros twice (``GPL-0301 Utilization 357%``).

Why the overflow stays
----------------------

At 44% in the three-row arrangement, about half the overflow lies over the macros of row A,
where the router has no capacity and puts wires only because the gaps are full. The nets there
belong to logic that the placer puts in channel AB while its pins are on the south edge. In
``u32`` the cap-0 gcells over row A carry ``can_tx_data`` (1,227 incidences), the CAN queues
(918), ``dma_e_out`` (765) and the CAN transmit engines (665), besides 4,350 of unnamed gates.
The south band cannot take that logic at 44%: the CAN units and their gates are about 60% of
the cell area, and the band is 229 um high. Splitting row A (``s1``) moved none of it.

Stacking the rows (``p1`` to ``p3``) removes that crossing but leaves one band of 413 um for
nearly all the logic, and met1 reaches 101 to 103% of its capacity there. The rest lands over
rows B and C. In ``p3``, 825 of the 1,408 counter flops sit along channel BC, and their event
and read wires cross the stack (2,933 incidences over the macros).

Lowering the utilization spreads the gaps more than the bands, so the overflow falls slowly
(41,336 at 40%, 29,600 at 32%). The layer adjustments matter more: the values of ``place-4``
hold back 45% of met1 and 35% of met2 for pin access, and at 0.25 and 0.2 the same placement
overflows by 26,949 instead of 63,759.

Decision
--------

No arrangement at 44% comes within reach of a clean global route, after the density and
keep-out trials of ``place-3``, ``place-4`` and ``route-2`` and the arrangements above. The 44%
target stays open in ``signoff/pending`` with the best figure (26,949 units at 43.6%, ``adj``),
and the first full pass goes on at 32% in the committed three-row arrangement with the lower
adjustments, the combination of ``u32adj``, so that every later check has a routed layout to
read. The lower adjustments leave less room for pin access, which the detailed router has to
absorb.
