Runs
====

Each row is one run of the flow or of a sign-off check that decided something. The commit is
the one whose files the run used; runs on a working tree that was later committed name the
commit that holds those files. Slack is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold,
with OCV and the specification's uncertainty, on estimated wires before routing, except for
``full-1``, which gives sign-off's figures on the extracted route. Overflow is
the global router's total. Cells are placed instances without taps; utilization is the cells'
share of the core area that the macros leave free, measured by ``flow/report.tcl``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk_core WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - ``synth-1``
     - a91c604
     - synthesis
     - -7.18 (no wires)
     - -5,704
     - not run
     - not run
     - not run
     - 60,000 logic
     - not run
   * - ``synth-2``
     - 938e3b7
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 55,300 logic
     - not run
   * - ``place-1``
     - 1402925
     - detailed placement
     - -0.487
     - -0.74
     - +0.164
     - not run
     - not run
     - 64,015
     - 43.8%
   * - ``cts-1``
     - ba04aff
     - clock tree
     - -0.43
     - not recorded
     - met
     - not run
     - not run
     - not recorded
     - not recorded
   * - ``place-2``
     - c94f76d
     - detailed placement
     - -0.236
     - -0.83
     - +0.164
     - not run
     - not run
     - 59,648
     - 44.4%
   * - ``place-3``
     - 618344c
     - detailed placement, global route trial
     - -0.120
     - -0.55
     - +0.164
     - 116,319
     - not run
     - 59,395
     - 44.3%
   * - ``place-4``
     - 712486c
     - detailed placement, global route trial, clock tree trial
     - -0.179
     - -0.99
     - +0.164
     - 63,759
     - not run
     - 58,723
     - 43.6%
   * - ``route-1``
     - 2d65ec5
     - global route trial with taller bands (a copy of the flow, not committed)
     - -0.052
     - not recorded
     - not run
     - 36,048
     - not run
     - not recorded
     - about 37.6% (from the trial's core)
   * - ``route-2``
     - 9747375
     - global route trial with keep-outs over row A's gaps (a copy of the flow, not committed)
     - -0.747
     - not recorded
     - not run
     - 93,601
     - not run
     - not recorded
     - 43.9% (48.9% of the area left to place)
   * - ``cts-2``
     - 9747375
     - clock tree, on a copy of the ``place-4`` placement
     - -0.171
     - -0.42
     - +0.050
     - not run
     - not run
     - 62,350
     - not recorded
   * - ``route-3``
     - 18ccc0f
     - global route trials of other arrangements, utilizations and layer adjustments (copies of
       the flow, not committed)
     - -0.041 to -0.389
     - not recorded
     - not run
     - 26,949 at 43.6% (best at 44%); 6,466 at 31.7%
     - not run
     - 58,749 to 60,363
     - 31.7% to 44.1%
   * - ``full-1``
     - 32c7395
     - placement, clock trees, global and detailed route (two iterations), GDS, whole sign-off
     - -14.178 (routed, extracted)
     - 3,867 endpoints fail
     - -0.293 (ff, func)
     - 13,400
     - 30,747 deck markers, 35,292 router markers
     - 59,167 placed, 63,352 after the trees
     - 31.7%
   * - ``route-4`` (best, ``f44c``)
     - af4694d
     - placement, global route trial
     - not read
     - not read
     - not read
     - 127,270 (44%); 45,464 at 32% (``f32s``)
     - not run
     - not read
     - 44%
   * - ``route-5`` (``u24n``)
     - af4694d
     - placement, global route trial
     - -0.090
     - -0.22
     - not read
     - 2,940 (24%); 5,377 at 32%
     - not run
     - not read
     - 23.8%
   * - ``full-2``
     - c29e5c9
     - placement, clock trees, global and detailed route (four iterations), GDS, whole sign-off
       and release run
     - -14.34 (routed, extracted)
     - 4,039 endpoints fail
     - -0.242 (ff, func); -3.887 (ss, shift)
     - 5,412
     - 16,023 deck markers, 35,911 router markers
     - 58,876 placed, 62,781 after the trees
     - 23.8%
   * - ``route-5`` (``d24``)
     - c29e5c9
     - placement, global route trial
     - -0.070
     - -0.26
     - not read
     - 291 (24%, target density 0.40); 2,341 at 32% (``d32``)
     - not run
     - not read
     - 24.0%
   * - ``route-6`` (``x1``, row A at 0.41 um)
     - c29e5c9
     - trees, global route
     - not read
     - not read
     - not read
     - 353 after the trees; 48 with row A's top edge 0.41 um above a tile line
     - not run
     - 63,331 after the trees
     - 25.7%
   * - ``full-3``
     - 6fdab84 to cae80ec
     - detailed route (10 iterations), GDS, sign-off
     - -0.165 at global route
     - -0.17
     - +0.043 at global route
     - 85 after the trees
     - 927 router violations after 10 iterations (first route); sign-off in ``full-3.rst``
     - 59,318 placed, 62,310 after the trees
     - 24.0%
   * - ``full-3p``
     - c8313aa
     - first detailed iteration
     - -0.205 placed
     - -0.44
     - not read
     - 58 after the trees (cell padding of two sites)
     - 89,845 after the first iteration (93,471 without padding); stopped
     - not read
     - not read
   * - ``b1`` (*route-7*)
     - 3681a14
     - global route, from ``full-3``'s placement
     - -3.381 at global route (fitted wire values)
     - -540
     - -0.113 at global route
     - 98 before repair
     - not run
     - 67,510 after the trees
     - 28.2% after the trees
   * - ``full-4``
     - c3ffb39
     - detailed route, stopped in its 17th iteration (no routed database)
     - -2.895 at global route
     - -1,106
     - -0.164 at global route
     - 164 before repair
     - 961 router violations after 16 iterations, 905 at 90% of the 17th; stopped
     - 64,319 placed, 70,424 after global route
     - 26.5% placed, 29.9% after global route
   * - ``full-5``
     - bba4bd4
     - sign-off on the routed layout (SIGNOFF OPEN; release run SIGNOFF FAIL)
     - -1.756 extracted (-1.885 at global route)
     - -435
     - func met; shift -0.089 at ff (one endpoint)
     - 190 before repair
     - 1,037 router violations after 15 iterations; 268 KLayout markers
     - 64,349 placed, 69,723 after global route
     - 26.5% placed, 29.6% after global route
   * - ``eco-1``
     - a1840c3
     - ECO on ``full-3``'s route; shift step routed, functional route stopped
     - -3.31 on estimates after repair (from -7.491 extracted)
     - not read
     - shift 0.050 at ff after its route
     - not run
     - 7,294 after the shift step's route (927 before); ``DRT-1231``
     - 2,266 added, 6,176 resized
     - not read
   * - ``eco-2``
     - 4b5cae4
     - ECO on ``full-3``'s route; shift change routed, functional route stopped in iteration 5
     - -3.313 on estimates after repair (from -7.491 extracted)
     - not read
     - shift +0.050 at ff after route and extraction
     - not run
     - 1,041 after the shift change's route (927 before); functional 39,468 after 5 iterations
     - 286 hold buffers (shift); 2,266 added, 6,176 resized (func)
     - not read
   * - ``b4`` (*route-7*)
     - 7d9b9b8
     - global route, clk_core trunk round the rows, pin east
     - -1.885 at global route
     - -505
     - +0.068 at global route
     - 190 before repair
     - not run
     - 64,349 placed, 69,723 after global route
     - 26.5% placed, 29.6% after global route
   * - ``b4a`` (*route-7*)
     - 7d9b9b8
     - repair on ``b4``'s global route after the antenna repair; stopped by ``GRT-0228``
     - -1.293 after ``repair_design`` (from -1.89)
     - -467
     - not read
     - not read
     - not run
     - 128 buffers added
     - not read
   * - ``full2`` (*cts-3*)
     - a35f03a
     - global route, clk_core tree built by hand
     - -2.551 at global route
     - -437
     - +0.050 at ff after the trees
     - not read
     - not run
     - not read
     - 28.8% after the trees
   * - ``eco-3`` (*B*)
     - c5e1f7d, settings changed
     - ECO on ``full-5``'s route: antennas, slew with 1.5 mm wires, hold; routed
     - -13.124 after route and extraction (-1.756 before)
     - -752
     - +0.051 at ff after route and extraction
     - not run
     - 3,344 after 11 iterations (1,037 before)
     - 583 diodes, 172 buffers, 25 resized
     - not read
   * - ``eco-3`` (*C*)
     - c5e1f7d, settings changed
     - ECO on ``full-5``'s route: antennas and hold; routed; 7 antenna nets left (251 before)
     - -1.608 after route and extraction (-1.756 before)
     - -430
     - +0.051 at ff after route and extraction
     - not run
     - 2,003 after 11 iterations (1,037 before)
     - 583 diodes
     - not read
   * - ``eco-3`` (next pass)
     - 74c890b
     - global route with a 1 mm wire length limit on ``repair_design`` and ``and2_0`` padded
     - -2.242 at global route (-0.777 placed)
     - -565
     - +0.048 at ff after global route
     - 347 before repair
     - not run; 130 slew pins at ss on global-route parasitics, no DMA output
     - 64,349 placed, 69,935 after global route
     - 30.1% after global route
   * - ``timing-1``
     - 0ae875b with ``runs/timing-1.patch``
     - global route, three RTL changes on the longest logic (not adopted)
     - -2.640 at global route (-2.421 after placement)
     - -703
     - +0.050 at ff after global route
     - 819 before repair
     - not run
     - 54,014 synthesized
     - not read
   * - ``full-6``
     - c5e1f7d (flow), 357d7fe (sign-off)
     - sign-off on the routed layout with clk_core's hand-built tree (SIGNOFF OPEN; release run
       SIGNOFF FAIL with the record check passing)
     - -2.505 extracted (-2.551 at global route)
     - -384
     - met in both modes, +0.031 at ff
     - 312 before repair
     - 1,307 router violations after 15 iterations; 340 KLayout markers
     - 64,349 placed, 69,108 after global route
     - 26.5% placed, 29.5% after global route
   * - ``slew-1`` (*A2*)
     - afe18ee's global route stage, repaired again in a scratch session
     - global route, slew and hold repaired once more on the routes as laid, then antennas again
     - -2.185 at global route
     - -547
     - +0.057 at ff after global route
     - 347 before repair
     - not run; 1 slew pin at ss (1.014 ns) on global-route parasitics
     - 70,351 after global route
     - 30.4% after global route
   * - ``route-8`` (trial 1)
     - afe18ee with partial blockages at 70% (``flow/floorplan.tcl``)
     - global route
     - -2.222 at global route (-0.893 placed)
     - -553
     - +0.030 at ff after global route
     - 280 before repair
     - not run
     - 70,063 after global route
     - 30.2% after global route
   * - ``timing-2``
     - afe18ee with ``runs/timing-2.patch``
     - global route, grant cycle held in two regions during global placement (not adopted)
     - -1.633 at global route (-0.314 placed)
     - -98
     - -0.158 at ff after global route (61 endpoints at ss, 98 at ff)
     - 519 before repair
     - not run
     - 70,519 after global route
     - 30.4% after global route
   * - ``timing-3``
     - afe18ee with ``runs/timing-3.patch``
     - global route stage, stopped in its setup repair (three regions, not adopted)
     - -2.831 at global route before setup repair (-0.168 placed)
     - not reached
     - +0.051 at ff after the trees
     - 1,427 before repair
     - not run
     - 68,744 after the trees
     - 29.2% after the trees
   * - ``full-7``
     - 74c890b (flow), afe18ee (sign-off)
     - sign-off on the routed layout with the 1 mm wire length limit and ``and2_0`` padded
       (SIGNOFF OPEN; release run SIGNOFF FAIL with the record check passing)
     - -2.196 extracted (-2.242 at global route)
     - -453
     - met in both modes, +0.052 at ff
     - 347 before repair
     - 1,334 router violations after 15 iterations; 365 KLayout markers
     - 64,349 placed, 69,935 after global route
     - 26.5% placed, 30.1% after global route
   * - ``full-8``
     - 6829117 (flow), eedca59 (sign-off)
     - sign-off on the routed layout with density caps beside row A's middle gap and slew
       repaired on the routes as laid (SIGNOFF FAIL on clocks, seven checks open)
     - -1.821 extracted (-1.832 at global route)
     - -553
     - met in both modes, +0.045 at ff
     - 280 before repair
     - 434 router violations after 15 iterations; 126 KLayout markers
     - 64,564 placed, 70,445 after global route
     - 26.6% placed, 30.5% after global route
   * - ``route-9``
     - eedca59 with ``runs/route-9.patch``
     - global route, density caps at 50% and pin-edge strips at 40% beside row A's middle gap
       (not adopted)
     - -3.151 at global route (-1.900 placed)
     - -1,186
     - +0.053 at ff after global route
     - 248 before repair
     - not run
     - 64,638 placed, 70,469 after global route
     - 26.6% placed, 30.4% after global route
   * - ``route-10``
     - eedca59, a script of its own on ``full-8``'s routed database
     - detailed route started again from the routed database (not adopted)
     - not read
     - not read
     - not read
     - not run
     - 984 router violations after 8 more iterations (434 before)
     - as ``full-8``
     - as ``full-8``
   * - ``cts-4``
     - 3a1fe4a with this record's changes, in a scratch copy
     - clock trees from ``full-8``'s placement
     - -0.219 after the trees (as ``full-8``)
     - -3.25
     - +0.053 at ff after the trees
     - not run
     - not run
     - 68,417 after the trees
     - 29.0% after the trees
   * - ``full-9``
     - e04d42f (flow), 72dd80c (sign-off)
     - sign-off on the routed layout with *cts-4*'s leaf clones and fill beside padded cells
       (SIGNOFF FAIL on the clocks check's stale pending row, seven checks open)
     - -2.550 extracted (-2.222 at global route)
     - -608
     - met in both modes, +0.041 at ff
     - 225 before repair
     - 669 router violations after 15 iterations; 167 KLayout markers
     - 70,636 after global route
     - 30.6% after global route
   * - ``cts-5``
     - 228347f with this record's tree stage, in a scratch clone
     - global route from ``full-9``'s placement, with leaf clones and their branch split
     - -1.825 at global route (-0.219 after the trees)
     - -816
     - +0.044 at ff after global route
     - 283 before repair
     - not run
     - 70,409 after global route
     - 30.5% after global route
   * - ``full-10``
     - 2cfd441
     - sign-off on the routed layout with *cts-5*'s split branches (SIGNOFF OPEN, seven checks
       open, clocks passing; release run SIGNOFF FAIL on the same seven with the record check
       passing)
     - -2.206 extracted (-1.825 at global route)
     - -727
     - met in both modes, +0.045 at ff
     - 283 before repair
     - 435 router violations after 15 iterations; 142 KLayout markers
     - 70,409 after global route
     - 30.5% after global route
   * - ``route-11``
     - 2cfd441 with ``runs/route-11.patch``, in a scratch clone
     - global route, filter bank 2 turned by 180 degrees (not adopted)
     - -1.631 at global route (-0.185 after the trees)
     - -552
     - +0.050 at ff after global route
     - 344 before repair
     - not run
     - 70,641 after global route
     - 30.5% after global route
   * - ``route-12``
     - 2cfd441 with ``runs/route-12.patch``, in a scratch clone
     - detailed route and sign-off, row A's middle gap widened at the cost of the outer two (not
       adopted)
     - -4.575 at global route (-0.521 after the trees)
     - -1,079
     - +0.005 at ff after global route
     - 368 before repair
     - 358 router violations after 15 iterations
     - 70,544 after global route
     - 30.7% after global route
   * - ``route-13``
     - 2cfd441 (``full-10``'s tree database), in a scratch folder
     - first global route only, up to 50 and 150 rip-up rounds, and ``-use_cugr``
     - not read
     - not read
     - not read
     - 0 after 31 rounds (283 at 10); 142,563 by CUGR's count
     - not run
     - not read
     - not read
   * - ``full-11``
     - 6e747e7
     - sign-off on the routed layout with the global route run to no overflow (SIGNOFF OPEN,
       seven checks open, clocks passing; release run SIGNOFF FAIL on the same seven with the
       record check passing); the ECO stage as a trial on its routed database (675 violations,
       not taken)
     - -3.313 extracted (-3.458 at global route)
     - -1,010
     - met in both modes, +0.024 at ff
     - 0 after every route of the stage
     - 112 router violations after 20 iterations; 65 KLayout markers
     - 70,658 after global route
     - 30.6% after global route
   * - ``timing-4``
     - 6e747e7 with ``runs/timing-4.patch``, in a scratch clone
     - global route stage, a setup repair in its second round (stopped by ``GRT-0228`` in that
       repair; not adopted)
     - -3.444 at the start of the second setup repair
     - -900
     - not read
     - 0 after the first two routes
     - not run
     - not read
     - not read
   * - ``timing-4`` (order)
     - 576cb65 with ``runs/timing-4-order.patch``, in a scratch clone
     - global route stage, the second setup repair ahead of the incremental window (judged at
       global route, not yet routed)
     - -2.129 at global route
     - -619
     - +0.019 at ff after global route
     - 0 after every route of the stage
     - not run
     - 70,760 after global route
     - 30.7% after global route
   * - ``route-14``
     - 6e747e7, in a scratch folder
     - the violating nets of ``full-11``'s detailed route laid again on its routed database (not
       adopted)
     - not read
     - not read
     - not read
     - not run
     - 156 router violations after 16 iterations (112 before)
     - not read
     - not read
   * - ``full-12``
     - a70bb7b
     - sign-off on the routed layout with the second setup repair at global route (SIGNOFF OPEN,
       seven checks open, clocks passing; release run SIGNOFF FAIL on the same seven with the
       record check passing)
     - -1.940 extracted (-2.129 at global route)
     - -510
     - met in both modes, +0.025 at ff
     - 0 after every route of the stage
     - 63 router violations after 20 iterations; 49 KLayout markers
     - 70,760 after global route
     - 30.7% after global route
   * - ``full-13``
     - 56e0312
     - sign-off on the routed layout with a free site beside each ``a222oi_1`` (SIGNOFF OPEN,
       seven checks open; release run stopped; not adopted)
     - -2.361 extracted (-2.052 at global route)
     - -656
     - met in both modes, +0.034 at ff
     - 0 after every route of the stage
     - 117 router violations after 20 iterations; 102 KLayout markers
     - 70,695 after global route
     - 30.6% after global route
   * - ``full-14``
     - e3f625b
     - sign-off on ``full-12``'s global route with the detailed route capped at 40 iterations in
       place of 20 (SIGNOFF OPEN, four checks open: antenna, slack, electrical, goals; routing,
       drc and lvs pass; release run SIGNOFF FAIL on the same four with the record check passing)
     - -1.940 extracted (-2.129 at global route)
     - -510
     - met in both modes, +0.025 at ff
     - 0 after every route of the stage
     - 0 router violations after 28 iterations; no KLayout marker
     - 70,760 after global route
     - 30.7% after global route
   * - ``slew-2``
     - cbed4f0 with ``runs/slew-2.patch``, in a scratch clone
     - global route stage with a last slew repair at a 45% margin (stopped in that repair after 25
       minutes; not adopted)
     - not read
     - not read
     - not read
     - 0 before the added repair
     - not run
     - not read
     - not read
   * - ``eco-4`` (*A*)
     - e7f1efc with the ECO route capped at 40, in a scratch clone
     - ECO on ``full-14``'s route: antennas (diodes), ``repair_design``, hold (stopped after 24
       route iterations, not adopted)
     - -1.940 extracted before the repair
     - -510
     - shift +0.056 at ff after its hold repair
     - not read
     - 541 router violations after 24 iterations (0 before)
     - 565 added, 6 resized
     - not read
   * - ``eco-4`` (*B*)
     - e7f1efc with the skew step added and the antenna repair skipped, in a scratch clone
     - ECO on ``full-14``'s route: ``repair_design``, clock skew, hold (not adopted)
     - -2.712 after route and extraction
     - -511
     - +0.056 at ff on the ECO's timing
     - not read
     - 2 router violations after 40 iterations
     - 3 buffers added, 7 resized
     - not read
   * - ``eco-4`` (*C*)
     - ``runs/eco-4-slew.patch`` on b706763, in a scratch clone
     - ECO on ``full-14``'s route: a buffer beside each slow net's driver, clock skew, hold
       (second route attempt stopped, not adopted)
     - not read
     - not read
     - not read
     - not read
     - 12 router violations after 40 iterations; 13 after 13 in the second attempt
     - 13 buffers added, 1 resized
     - not read
   * - ``eco-4`` (*D*)
     - b706763's scripts, in a scratch clone
     - ECO on ``full-14``'s route: clock skew and hold (adopted; own clock tree check passes)
     - -1.942 after route and extraction
     - -510
     - +0.056 at ff on the ECO's timing
     - not read
     - 0 router violations after 20 iterations
     - 1 resized
     - not read
   * - ``full-15``
     - 01fba85, moved to c014d3b during the route
     - release candidate with the ECO in the chain; route and ECO repeated ``full-14`` and
       ``eco-4`` *D* file for file, and the sign-off, release and own-check results were lost with
       the machine
     - -1.942 after the ECO's route and extraction
     - -510
     - +0.056 at ff on the ECO's timing
     - 0 after every route of the stage
     - 0 router violations after 28 iterations, and after 20 in the ECO
     - 70,760 after global route
     - 30.7% after global route
   * - ``full-16``
     - 05021ac, moved to 2b8b36d during the tree stage
     - the receive packer change and the derived clock trunk, from synthesis; detailed route in
       its 11th iteration at landing
     - -2.477 at global route
     - -254
     - met, +0.054 at ff at global route
     - 0 after every route of the stage
     - 1,238 router violations after 10 iterations (not finished)
     - 70,900 after global route
     - 30.6% after global route
   * - ``full-17``
     - 05d3a3c
     - the present design again from a clean checkout on a new machine, from synthesis, with the
       global route stage timed step by step; detailed route restarted from its global route
       database in a second session and finished; ECO route stopped at 202 violations
     - -2.477 at global route
     - -254
     - met, +0.054 at ff at global route
     - 0 after every route of the stage
     - no router violation after 29 iterations; the ECO's route not finished
     - 70,900 after global route
     - 30.6% after global route

The placement of commit fce4643, the flow of the test command, repeats ``place-4`` figure for
figure (58,723 cells, 43.6%, clk_core -0.179 ns), and the scan shift simulation passes on it:
eight chains of 3,251, 3,252, 3,252, 3,252 (clk_core), 275 (clk_fab), 2,664 (clk_can) and 353
flops (each rx clock), with no mismatch.

Records
-------

- ``synth-1.rst``: the first full synthesis, the cell count against the plan and the queue depth
- ``place-1.rst``: density and band shares after the first placement
- ``place-3.rst``: the filter row's orientation, and the global route trial that overflows
- ``place-4.rst``: placement density back to 0.6, the overflow halved, and the clock tree trial
- ``route-1.rst``: where the global route overflows and why, and a trial with taller bands
- ``route-2.rst``: keep-outs over row A's gaps, which move the crossing problem to row B
- ``cts-2.rst``: SRAM clock pins moved onto the register tree, clk_core insertion and skew met
- ``route-3.rst``: three more arrangements at 44%, utilization and layer adjustments; the core
  is sized for 32% for the first routed pass
- ``full-1.rst``: the first full pass to GDS and the whole sign-off run on it
- ``route-4.rst``: units fenced into bands beside their pins at 44%, 36% and 32%, the crossing
  count against row A's tracks, and why the fences route worse
- ``route-5.rst``: the unfenced rows at 32%, 28% and 24%, a keep-out over row A's gaps and the
  DMA bundle moved north; the core is sized for 24%; a lower target density cuts the overflow
- ``full-2.rst``: the second full pass at 24%, what was taken out and why, the congestion's
  cause and the shift-mode hold path class
- ``route-6.rst``: trials for the third pass: SRAM pin-edge offset against the global-route
  tiles, target density, tree buffers, clock gate balancing, clock spacing rule, router reserve
  and cell padding
- ``full-3.rst``: the third full pass from a clean checkout, its detailed route convergence, the
  antenna rounds that routed the design again, and its sign-off run
- ``route-7.rst``: trials for the fourth pass: wire values fitted to the extraction, the clock
  port nets, antenna repair on the global route, and clk_core's trunk round the macro rows
- ``full-4.rst``: the fourth full pass from a clean checkout, up to its detailed route, which was stopped
- ``eco-2.rst``: the ECO stage as an incremental route in sessions of its own, reset nets
  stripped against ``DRT-1231``, and why the functional change on ``full-3`` is too large
- ``cts-3.rst``: where clk_core's insertion delay went, a lower bound, and a tree built by hand
  that meets 3.5 ns at ss on the global route
- ``full-5.rst``: the fifth full pass from a clean checkout, its capped detailed route, the
  whole sign-off run and the release run on its layout
- ``full-6.rst``: the sixth full pass with clk_core's hand-built tree, its detailed route, the
  whole sign-off run and the release run on its layout
- ``full-7.rst``: the seventh full pass with the 1 mm wire length limit and ``and2_0`` padded,
  its detailed route, the whole sign-off run and the release run on its layout
- ``full-8.rst``: the eighth full pass (density caps beside row A's middle gap, slew repaired on
  the routes as laid): 434 router violations, setup -1.821 ns, 13 slew pins at ss, a new clock
  slew miss on clk_can, and the release run; worst paths in ``full-8-paths.txt``
- ``eco-3.rst``: the shift-mode exemption for data ports into scan flops' D pins, why the DMA
  outputs keep their slew, and antenna and slew repair on ``full-5``'s routed layout
- ``timing-1.rst``: setup at ss by path class at global route, and three RTL changes that
  shorten the logic but not the grant cycle's wires (not adopted; the patch is kept)
- ``route-8.rst``: the crowding at row A's middle gap measured, and partial placement blockages
  at 70% over the south-west mouth and along bank 2's top edge (overflow 347 to 280)
- ``timing-2.rst``: the grant cycle held in two regions beside row A's middle gap during global
  placement: clk_core -2.242 to -1.633 ns at global route, but hold fails in the release stage
  (not adopted; the patch is kept)
- ``timing-3.rst``: the grant cycle in three regions with the slot pool on its own; overflow
  1,427 at the first global route and the hold lists' clock branches stretched further (stopped,
  not adopted; the patch is kept)
- ``route-9.rst``: tighter density caps beside row A's middle gap and on banks 1 and 2's pin
  edges: overflow 280 to 248, but clk_core -1.832 to -3.151 ns at global route (not adopted;
  the patch is kept)
- ``route-10.rst``: more detailed-route iterations on ``full-8``'s routed database: stopped
  by pins without access points until three reset nets lost their wires, then 1,065 to 984
  violations against the 434 it started from (not adopted)
- ``cts-4.rst``: slow clock sinks given a clone of their leaf buffer at the tree stage, and
  ``fill_1`` beside padded cells before fill, for ``full-8``'s clock slew and npc.2 misses (in the
  flow, not yet routed)
- ``full-9.rst``: the ninth pass (*cts-4*'s leaf clones and fill beside padded cells) routed and
  signed off: clocks check passes, 669 router violations, setup -2.550 ns at ss, own clock tree
  check fails on skew at ss (clones load their branch), and the release run; worst paths in
  ``full-9-paths.txt``
- ``cts-5.rst``: leaf clones with their branch split, after sibling leaves and the split alone did
  not fix the slow pins (tree stage, adopted, not routed)
- ``full-10.rst``: the tenth pass (*cts-5*'s split branches) routed and signed off: 435 router
  violations, setup -2.206 ns at ss, clocks and the project's clock tree check pass, and the
  release run; worst paths in ``full-10-paths.txt``
- ``route-11.rst``: filter bank 2 turned so that its port 0 pins leave row A's middle gap:
  overflow 283 to 344, and bank 2's north-west hot spot stays without its pins (not adopted;
  the patch is kept)
- ``route-12.rst``: row A's middle gap widened (0.8 : 1.4 : 0.8): the hot spots' congestion
  halves at the first global route and the route ends at 358 violations, inside the spread of
  passes on one placement, but setup at global route falls to -4.575 ns (not adopted; the patch
  is kept)
- ``route-13.rst``: the hot spots read at 10 um, the global route's rip-up rounds capped at 10 as
  their cause, a first route without overflow after 31 rounds, its detailed route (112
  violations, bank 2's corner clean), and the ECO stage on it (675 violations, not taken)
- ``full-11.rst``: the eleventh pass (global route without overflow) routed and signed off: 112
  router violations, 14 shorts, 65 DRC markers and 11 LVS shorts, but setup -3.313 ns at ss and
  the project's clock tree check over its skew limit, as nets round row A grow; worst paths in
  ``full-11-paths.txt``
- ``route-14.rst``: the violating nets of ``full-11``'s detailed route laid again on the routed
  database: ``DRT-1231`` strips reset nets with them and the route ends with 156 violations
- ``full-12.rst``: the twelfth pass (second setup repair at global route) routed and signed off:
  setup -1.940 ns at ss, 7 slew pins at ss, 63 router violations at the ``a222oi_1`` cluster, 2
  shorts, 49 DRC markers and 2 LVS shorts; worst paths in ``full-12-paths.txt``
- ``full-13.rst``: a free site beside each ``a222oi_1`` from the global route on: 117 router
  violations, 94 still at the cluster, setup -2.361 ns (not adopted, taken out again)
- ``full-14.rst``: ``full-12``'s global route with the detailed route let run to 40 iterations:
  no violation after 28 (the 21st took the mouth from 63 to 7), routing, DRC and LVS pass in
  sign-off; the router stops with ``DRT-1231`` in any session on the routed layout, even with
  nothing changed, so the 246 antenna nets stay; worst paths in ``full-14-paths.txt``
- ``timing-4.rst``: a setup repair on the global route's routes as laid: inside the incremental
  window it stopped the stage with ``GRT-0228``; ahead of it the stage ends at -2.129 ns with no
  overflow and no slew miss on the global route; the second form was adopted at a70bb7b and
  routed as ``full-12`` (both patches kept)
- ``slew-2.rst``: the last slew misses read on the global route's estimates (10 against 17 fF of
  wire on the worst net, 0.811 against 1.138 ns), and a wider last slew repair that did not finish
  in 25 minutes (stopped, not adopted; the patch is kept)
- ``slew-1.rst``: where the next pass's 130 slew misses at global route come from (nets laid
  again round the full tiles beside row A), a second repair on the routes as laid, and setup by
  path class
- ``eco-4.rst``: the ECO stage on ``full-14``'s clean route: antenna diodes and two forms of slew
  repair leave the route with violations (541, 2 and 12), and a skew step that steps one clock
  gate's buffer down takes clk_core's skew at ss from 0.745 to 0.667 ns and routes clean
  (adopted; the slew form is kept as ``eco-4-slew.patch``)
- ``eco-1.rst``: the ECO stage on a routed database, why its route rerouted everything, and
  ``DRT-1231``
- ``bench-1.rst``: the decision rate of the workload run
- ``full-15.rst``: the release candidate with the ECO in the chain, and its lost results
- ``full-16.rst``: the packer change and the derived trunk from synthesis, stopped in detailed
  route at landing
- ``full-17.rst``: the present design from a clean checkout on a new machine, the global route
  stage's steps timed (the first setup repair 46 of its 104 minutes), routed with no violation
  in 29 iterations; the routed clock tree misses clk_core's insertion and skew at ss (3.806 ns,
  1.073 ns), all 685 late registers below hub S1; the ECO stage's route stopped at 202 violations
- ``bench-2.rst``: receive-clock stops at a frame's first byte and just after its end, and the
  packer's busy flag
- ``mutants-1.rst``: the mutant check on the RTL as Yosys reads it
