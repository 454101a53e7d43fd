full-3: third full pass at 24%
==============================

The third full pass runs ``make signoff`` in a fresh clone of the repository, so every stage is
built from committed files and every stamp is written by make. Placement, clock trees and global
route ran at 4 threads and detailed route at 12. The settings come from the trials of
``route-6``: target density 0.40, each macro row's top edge 0.4 um above a global-route tile line,
``clkbuf_8`` and ``clkbuf_16`` tree buffers with the clock gate balancing, timing repair at global
route, and antenna repair after detailed routing.

The clone was started at commit 6fdab84 and brought forward to each of the commits below, and make
redid only the stages whose inputs had changed. Placement has been the same since 6fdab84, the
trees and the global route since 0d8cec6.

.. list-table::
   :header-rows: 1

   * - Commit
     - What changed
     - Stages redone
   * - 6fdab84
     - third-pass settings
     - all
   * - c247b4c
     - clock gate balancing
     - from the trees
   * - 3dea11d
     - incremental routes after repair may end congested (they stopped with ``GRT-0232``)
     - global route
   * - 0d8cec6
     - antenna repair moved after detailed routing (its incremental route stopped with
       ``GRT-0232`` after 12 minutes and 8,131 diodes); one incremental route for both repairs
     - global route
   * - 3e228a9
     - detailed route capped at 13 iterations, two antenna rounds of 5
     - detailed route
   * - cae80ec
     - detailed route capped at 10 iterations, no antenna rounds, ECO stage out of the chain
     - from the detailed route

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - 59,318 cells, 24.0% of the macro-free core; band densities south 29.7%, row A's gaps
       35.1%, channel AB 28.6%; clk_core -0.063 ns at ss on estimated wires (5 endpoints)
   * - clock trees
     - 62,310 cells, 25.6%; clock gate balancing put in 79 buffers on clk_core in two rounds
       (56 and 23 gates); every clock met on estimated wires (clk_core setup 0.001 ns, hold
       0.051 ns at ff)
   * - global route
     - 85 units of overflow (met1 12, met2 6, met3 39, met4 28; 5,412 in ``full-2``), 8.57 m of
       wire; after the repair, clk_core setup -0.165 ns at ss (3 endpoints), hold met

Detailed route
--------------

The first detailed route, with the cap at 30 iterations, came down steadily::

   iteration     0       1       2       3      4      5      6      7      8    9   10   11   12
   violations   93,471  62,083  58,290  18,438  7,566  3,869  2,358  1,619  1,319  927  507  311  254

The first iteration took about 6 minutes at 12 threads, and the whole 13 iterations 75 minutes.
From the ninth on, each iteration took 5 to 7 minutes and cleared a fifth to a third of what was
left, because the remaining violations sit in few places and keep few threads busy. The 254 left
after the thirteenth were met1 spacing (143) and shorts (90) and a few on met2 and met3. At that
rate the cap of 30 would have ended near 06:45, and each of the antenna rounds that follow would
have run its own 30 iterations on the same stubborn violations. The run was stopped and the stage
capped at 13 iterations, with two antenna rounds of 5 iterations each, and the ECO stage joined the
chain to take up what was left.

The second detailed route (commit 3e228a9) repeated the first exactly, thread count and all
(93,471 after the first iteration, 254 after the thirteenth). ``check_antennas`` then found 1,860
nets and 2,731 pins over the antenna rules, and ``repair_antennas`` put in 7,166 diodes. The
``detailed_route`` that followed in the same session did not route around the changes: it read
the guides again, redid pin access and track assignment, and its first iteration ended at 90%
with 103,239 violations, more than the first route's. Two such rounds and the ECO stage's own
route would have left thousands of violations and ended after the session, so the run was
stopped again. The route stage now ends after 10 iterations (927 violations in the first route),
counts the antenna violations without repairing them, and the ECO stage is out of the chain.
Antenna repair has to come back on the global route, where ``repair_antennas -allow_congestion``
lets its incremental route end with the overflow that is left (the option was missed when it
stopped with ``GRT-0232``). A trial on this pass's global-route database, at 3 threads, shows it
works there: in 2.5 minutes and five rounds it took the router's count from 2,659 antenna
violations to 11, with 1,670 jumpers and 8,440 diodes::

   [INFO GRT-0012] Found 2659 antenna violations.
   [INFO GRT-0302] Inserted 1513 jumpers for 1247 nets.
   [INFO GRT-0015] Inserted 7678 diodes.
   [INFO GRT-0012] Found 220 antenna violations.
   ...
   [INFO GRT-0012] Found 13 antenna violations.
   [INFO GRT-0015] Inserted 87 diodes.

Whether the detailed route converges as well with those cells in place is not known; it was not
run in this session.

Sign-off and the project's checks
---------------------------------

After the route, make wrote the final database and the GDS. To end within the session,
``make signoff`` was then stopped and its remaining steps started side by side on the same
build: ``make power-sources`` (280 feed points on VDD, 276 on VSS, unchanged), the whole
``signoff run`` and the release run (``--release``), ``make views`` and ``make -j2 own-checks``.

.. list-table:: Sign-off on full-3 against full-2
   :header-rows: 1

   * - Check
     - ``full-2``
     - ``full-3``
   * - routing (router's checker)
     - 35,911 markers
     - 885 markers (402 met1 spacing, 396 met1 shorts, 48 met2 shorts, 27 met2 spacing, 11 mcon,
       1 met3) and 173 shorts, most at the south mouth of row A's middle gap
   * - antenna
     - 1,675 nets
     - 1,860 nets (not repaired)
   * - drc (KLayout deck)
     - 16,023 markers
     - 362 markers (295 m1.2, 19 m2.2, 15 npc.2, 12 ct.2, 12 m1.1, 9 m1.7)
   * - lvs
     - 1,025 shorts, 2,165 SRAM-edge touches
     - 40 shorts, no SRAM touch
   * - slack, setup at ss (func)
     - -14.34 ns
     - -7.491 ns (3,283 endpoints)
   * - slack, hold (func, ss / ff)
     - -0.541 / -0.242 ns
     - -0.376 / -0.124 ns
   * - slack, hold (shift, ss / ff)
     - -3.887 / -1.421 ns
     - -0.344 / -0.122 ns (scan chain paths into ``SCD``)
   * - recovery and removal
     - pass
     - pass at every corner and mode
   * - clocks
     - 32 pins over 150 ps at tt, port skew 1.453 ns
     - 78 pins over 150 ps at tt (worst 311.76 ps), port skew 0.590 ns (limit 0.5)
   * - electrical, ss
     - 34,551 slew, 2,547 capacitance
     - 29,775 slew (worst 4.819 ns), 1,724 capacitance
   * - IR drop
     - 0.58% / 0.55%
     - 0.56% / 0.52% (pass)
   * - rtl
     - pass
     - pass

The whole run ends ``SIGNOFF FAIL sennar_gfw (not signed off): 20 passed; failed: record; open:
routing, antenna, drc, lvs, slack, clocks, electrical, goals``. The record check failed because
``runs/signoff.csv`` still held the second pass's figures; it now holds this run's (setup
-7.491 ns, hold -0.376 ns, 170.79 mW, 7.02 m of wire, 16,068 excepted endpoints from the shift
exception). The release run on the same build ends ``SIGNOFF FAIL`` on the same eight open checks
and record. Recovery passes with 6.098 ns at ss and removal with 0.177 ns at ff, the worst on the
Ethernet receive reset tree (``u_eth1.u_line_reset.released_reg`` to ``u_eth1.rx_toggle_reg``).
The goals check passes two of three items; the die area (5.98 mm2 against 4.45) is pending.

Timing on the extracted route is far from the global route's figures. The worst setup path at
ss runs from ``g_can_rx[1].u_can_rx.u_fifo.rd_data[17]_reg`` through the arbiter into
``u_filter.g_bank[3].u_bank.macro/addr1[1]``, and one ``a211oi_4`` on it drives a net with
3.6 ns of slew::

   ^ _60098_/Y (sky130_fd_sc_hd__a211oi_4)    slew 3.6460   delay 2.9897
   ^ _60434_/Y (sky130_fd_sc_hd__inv_2)       slew 1.5720   delay 1.3470
   ^ u_filter.g_bank[3].u_bank.macro/addr1[1]                arrival 25.4559
     u_filter.g_bank[3].u_bank.macro/clk1                    required 18.2177

The global route stage repaired slew, setup and hold on its own estimates (clk_core -0.165 ns),
and the extracted route has 29,775 pins over the slew limit at ss. The clk_core tree arrives at
4.88 to 6.74 ns at ss; of the launch clock's 5.46 ns on this path, 1.37 ns is the input port's
net to the root buffer (388 fF) and 0.79 ns the root buffer itself::

   ^ clk_core (in)                                   slew 1.7654   delay 1.3726
   ^ clkbuf_regs_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)  slew 0.1061  delay 0.7944

.. list-table:: The project's own checks on this layout
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation (``make scan-check``)
     - pass: eight chains of 3,251, 3,252, 3,251, 3,252, 275, 2,664, 353 and 353 flops, no
       mismatch in 6,580 shift cycles
   * - clock trees (``make clock-tree-check``)
     - fail: clk_core 6.738 ns latest and 1.856 ns skew at ss, 3.637 and 0.963 ns at tt (limits
       3.5 and 0.7); clk_fab, clk_can, rx_clk0 and rx_clk1 pass at every corner and mode (at most
       3.229 ns and 0.358 ns)
   * - shift capture proof (``make shift-capture-check``)
     - pass: 16,651 of 16,651 covered pins on scan flops that load ``SCD`` with ``scan_en`` high
   * - floorplan (``make check-floorplan``)
     - pass, utilization pending (24.0%)
   * - four-state run (``make xcheck``), RTL and synthesized netlist
     - pass
   * - supervision proof (``make proof``)
     - pass
   * - hand-off views (``make views``)
     - built; pin table against the plan, SPEF at three corners (every loaded net annotated) and
       the six standalone SDC files each pass their check

The clock tree check's failure stopped make before the other own checks had ended; they were run
again with ``make -k``, and each result above is from one of the two runs. Not run on this
layout: the ECO stage.
