timing-1: setup at ss by path class, and three RTL changes
==========================================================

At the end of the global route stage of ``full2`` (run record *cts-3*, the present flow with
clk_core's hand-built tree) setup at ss misses by 2.551 ns on 914 endpoints, all of them in
clk_core. The tree is not the cause, because the worst path holds about 14 ns of cells and wires
in the 13.33 ns period. We sorted the failing endpoints by the unit of their startpoint and the
pipeline stage that the path serves, changed the RTL behind the three largest classes, and took
the changed design through synthesis, placement, clock tree and global route at 3 threads.
Figures are clk_core setup at ss with OCV as ``flow/report.tcl`` reads them: on placement
estimates with ideal clocks after placement, and with the built tree after the later stages.

Failing endpoints at global route
---------------------------------

Each class is named by its startpoints. The cells of the class's worst path are split into
logic and the buffers that the repair put on long wires (``wire``, ``load_slew``), and the kind
says what dominates.

.. list-table::
   :header-rows: 1

   * - Class (start, main ends)
     - Endpoints
     - Worst (ns)
     - Worst path: logic cells, wire buffers
     - Largest cell delays (ns)
     - Kind
   * - Grant cycle A/F1 (CAN FIFO output register to filter bank addresses, ``f1_bypass``,
       slot pool, payload write contexts, the FIFO's pointers)
     - 176
     - -2.551
     - 20, 6 (2.30 ns) and 1.39 ns of nets
     - ``or4_4`` 1.10, ``inv_2`` 0.89, ``and4b_2`` 0.85
     - logic depth, and 1.5 mm from the CAN FIFOs to the filter
   * - CAN queue insert (``incoming`` to ranks and entry clock gates, ``stored`` and
       ``release_count`` to the release stage's caps)
     - 546
     - -1.161
     - 20, 2 (0.86 ns)
     - ``mux2_1`` 0.99, ``nor4_1`` 0.69, ``a221oi_1`` 0.68
     - logic depth
   * - Supervision S3 (``s3_from_newer`` to the state bank's ``din0`` and
       ``last_write_state``)
     - 71
     - -1.147
     - 20, 7 (2.43 ns)
     - ``o41ai_4`` 0.83, ``nor4b_1`` 0.80, ``o311a_1`` 0.78
     - logic depth, then the write route round the state macro
   * - Payload write (CAN ``rd_valid`` and ``u_eth0.hold`` to a payload bank's write
       register)
     - 25
     - -0.907
     - 20, 3 (1.68 ns) and 1.37 ns of nets
     - ``a21oi_1`` 0.91, ``clkbuf_4`` 0.86
     - logic depth, and 2.2 mm to the payload banks
   * - Filter bank read (``dout0`` to ``table_rdata``)
     - 34
     - -0.840
     - 1, 11 (3.43 ns)
     - ``mux4_4`` 1.91
     - SRAM access, then 2.2 mm of wire
   * - CAN transmit (``u_tx`` to its queue's take, payload read port)
     - 34
     - -0.807
     - 19, 5 (2.28 ns)
     - ``or3_4`` 0.80, ``a211oi_2`` 0.67
     - logic depth
   * - Supervision decision to a queue's insert register
     - 4
     - -0.834
     - 20, 6 (2.67 ns)
     - ``and3b_1`` 0.78, ``nor2_4`` 0.77
     - logic depth
   * - Ethernet unpacker (``lane`` to ``count``, ``state``, ``malformed``)
     - 6
     - -0.826
     - 20, 2 (0.89 ns)
     - ``or4_1`` 1.40, ``a32o_2`` 0.90
     - logic depth
   * - Switch read pointer (to payload read address and ``u_tx``)
     - 8
     - -0.473
     - 21, 1 (0.51 ns)
     - ``mux4_2`` 1.26, ``and3_4`` 0.93
     - logic depth
   * - Rule to configuration address (F3/S1)
     - 2
     - -0.283
     - 15, 8 (3.75 ns)
     - ``mux4_2`` 1.25
     - logic depth and wire
   * - Statistics counters
     - 8
     - -0.268
     - 19, 1 (0.40 ns)
     - ``and3_1`` 1.01, ``and4_1`` 0.89
     - logic depth

full-5's sign-off worst (``u_eth0.hold_reg`` to ``u_buffer.g_bank[0].u_payload.write_data[13]``,
-1.756 ns) belongs to the payload write class, at -0.476 ns here. On full-5's extracted route
one of its wires to the payload bank took 2.24 ns.

Cause
-----

Cycle A/F1 carries a CAN header from the crossing FIFO's output register through the whole
grant. The worst path reads ``length`` from the register, tests it as word 1 (bits 31:7 zero,
length at most 64, ``last`` set on a zero length), forms ``hdr_valid``, passes the round robin
and the one-hot select, muxes the headers of ten sources, crosses to the filter, then masks and
folds the identifier and compares the index with the table index for ``f1_bypass``::

   rd_data[10]_reg/Q    4.17  or4 nor4 nand2 and4b      7.42   word 1 test, hdr_valid
   _38118_ .. _38158_   7.65  round robin, select       9.75
   _60085_ .. _60089_  10.27  header mux               12.06
   wire1797, _60090_   12.62  to the filter            14.83
   _60091_ .. _60251_  15.24  mask, fold, compare      17.78   required 15.22

The word 1 test alone takes 3.25 ns of it. The queue insert compares the registered descriptor
with every entry by a 30-bit ``<=``, which synthesis maps as a carry chain of 12 cells (6.1 ns)
ahead of the rank and clock gate logic. In S3 of the supervision the forwarding select stands in
front of both 13-bit subtracts and the compares behind them, so the mux and 1.4 ns of wire
behind it head the longest path to the state bank's write port.

Changes
-------

The changes are not in the design, since the global route did not improve with them. They are
kept as ``runs/timing-1.patch`` (``git diff`` of the RTL against commit 0ae875b) for the next
step below.

In ``gfw_can_rx`` the word 1 test is made on the CAN side, on every word as it is written, and
its result crosses in the FIFO as a 34th bit. The core side reads it from the output register,
so ``hdr_valid`` comes from flops. A CAN header still leaves the FIFO in the cycle of its grant,
so the arbiter's order and the header's count towards the decision bound are unchanged. The
extra bit costs 64 storage flops and 8 output flops.

In ``gfw_can_queue`` the key compare is a tree of less and equal terms over groups that double at
each level, five levels for 30 bits, with the same result as ``<=``.

In ``gfw_supervisor`` S3 makes the time checks (``future``, below the minimum cycle, below the
deadline, above the burst allowance) on each of its three candidate words (newer write, older
write, SRAM read) and selects the results with the same registered one-hot selects. The update
still takes two cycles with registered selects only, and ``state_in`` is unchanged.

We read the decision latency in every bench run with a copy of ``gfw_decision_bound`` that
prints the largest age at decision. It is the same before and after: 5 cycles for CAN headers,
6 for port 0 and 7 for port 1, against the bound of 8, so the spare cycles of the CAN path were
not needed. The workload run gives ``decision_rate_pct`` 99.982 before and after.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench``
     - pass, 14 of 14 bench items
   * - ``signoff run --only mutants,coverage -j 3``
     - pass, 29 of 30 and 19 of 20 mutants, 98.98% lines, 98.14% branches
   * - Bench with the ``last`` term taken out of the word 1 test
     - the formats run fails (``BENCH FAIL: watchdog at 600001.0 ns``)
   * - Supervision proof (``make proof``)
     - k-induction passes, and fails with the newer and older candidate selects swapped
   * - Four-state run, RTL and synthesized netlist
     - pass, 0 unknown bits in 21,147 samples
   * - ``scripts/check_floorplan.tcl`` on the new placement
     - pass (utilization pending as before), 16,722 scan flops on the 8 chains
   * - ``signoff run --early`` on the new placement
     - lock, constrained, exceptions, sdc and placement pass
   * - ``signoff run --only size``
     - pass, 54,014 synthesized cells (full-5: 54,332)

Both surviving mutants sit in the new compare (key bit 19 of ``~key & other`` stuck at 1, key
bit 29 of ``~(key ^ other)`` stuck at 0, both in ``u_buffer.g_can[0].u_queue``). The queues run
never inserts a lower key behind a higher one that agrees with it in base identifier bits 10:1
(0x101 then 0x100, for example), nor orders two keys that first differ in base identifier bit 9,
so the bench needs both cases on one channel.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - unchanged RTL, 4 threads (the ``full2`` placement)
     - -0.777
     - -90.65
     - 392
   * - unchanged RTL, 3 threads
     - -0.777
     - -90.65
     - 392
   * - changed RTL, 3 threads
     - -2.421
     - -88.45
     - 139
   * - changed RTL, the repair's four buffer chains bypassed (not a legal netlist)
     - -0.701
     - -23.82
     - 117

The placement at 3 threads gives exactly the same report as at 4, so the two designs can be
compared directly. Before the repair the changed design starts at -4.110 ns on 905 endpoints
against -5.346 ns on 1,145, and the repair's own last line reads -0.478 ns on 18 endpoints
against -0.576 ns on 342. The stage report then reads -2.421 ns, because ``repair_timing`` left
chains of ``buf_1`` (``rebuffer*``) of 5, 7, 8 and 41 cells in queue 3. The chain of 41 lies
within 20 um of its driver and adds 8.06 ns to ``u_queue.stored`` to ``u_buffer.evict_slot``,
which the repair's last line does not show. The unchanged placement has no chain longer than 2.
The chains survive the clock tree and global route stages (the longest has 39 cells there), and
at global route a path through it reaches -1.61 ns, the worst slack of the queue classes.

.. list-table::
   :header-rows: 1

   * - Class at placement
     - Unchanged (endpoints, worst ns)
     - Changed, chains bypassed
   * - Grant cycle A/F1
     - 63, -0.777
     - 11, -0.385 (20 wire buffers, 6.3 ns, from ``u_release.outstanding``)
   * - Supervision S3
     - 37, -0.647
     - 6, -0.203 (from ``time_now``)
   * - Payload write
     - 2, -0.584
     - none
   * - CAN queue insert from ``incoming``
     - 111, -0.549
     - none, worst +0.175
   * - CAN queue counts to the caps (``stored``, ``release_count``)
     - 37, -0.491
     - 95, -0.701
   * - CAN transmit write side
     - 135, -0.501
     - none
   * - Others (filter bank read, rule address, table response, switch, unpacker)
     - 7, -0.365
     - 5, -0.249

Clock tree and global route
---------------------------

The changed design was taken on through ``make global-route`` at 3 threads.

.. list-table::
   :header-rows: 1

   * - Stage report, clk_core setup at ss
     - Unchanged (``full2``)
     - Changed
   * - clock tree
     - -0.315 ns, TNS -8.15, 73 endpoints
     - -0.071 ns, TNS -0.24, 5 endpoints
   * - global route
     - -2.551 ns, TNS -437.39, 914 endpoints
     - -2.640 ns, TNS -702.52, 1,000 endpoints
   * - first global route's overflow
     - 312
     - 819

The global route figure did not improve. The classes that the changes aim at shrank, but the
grant cycle is now limited by wire, and two classes with unchanged logic grew:

.. list-table::
   :header-rows: 1

   * - Class at global route
     - Unchanged (endpoints, worst ns)
     - Changed
   * - Grant cycle A/F1
     - 176, -2.551 (from the FIFO's word 1 bits)
     - 303, -2.640 (from ``u_release.outstanding`` and the FIFOs' ``rd_valid``)
   * - Payload write
     - 25, -0.907
     - 48, -2.532
   * - CAN queue insert from ``incoming``
     - 328, -1.161
     - 42, -1.013
   * - CAN queue counts to the caps (``stored``, ``pending``, ``release_count``)
     - 218, -1.020
     - 463, -1.610
   * - Supervision S3
     - 71, -1.147
     - 42, -0.696 (from ``time_now``)
   * - CAN transmit
     - 34, -0.807
     - 59, -1.109
   * - Filter bank read
     - 34, -0.840
     - 31, -0.863
   * - Others
     - 28, -0.834
     - 12, -0.386

The worst path now runs from ``source_held`` of the release stage through the round robin and
the header mux to filter bank 3's address. It has 13 logic cells and 23 wire buffers (7.93 ns),
and 3.7 ns of them lie between the folded index and the bank's ``addr1`` pins::

   outstanding[2]_reg/Q     4.28
   _37632_ (source_held)    5.32
   wire9881 .. wire4392     8.24   to the arbiter
   _58971_ .. _58974_      12.21   header mux
   wire9420 .. wire9417    13.75   to the fold
   _59237_ .. _59242_      14.71   mask and fold
   wire1515 .. wire1506    18.36   to bank 3, required 15.73

The payload write path from a CAN FIFO's ``rd_valid`` to payload bank 1's write data took
1.9 ns on one wire buffer. Neither path is deeper in logic than before, and the wire buffers
are what grew (7.93 ns against 2.30 ns on the class's old worst path). The placer spreads the
arbiter's logic between the CAN FIFOs, the release stage, the slot pool and four filter banks
that span the core, and the changed netlist placed differently (the free map, for one, moved
210 um east).

Next steps
----------

The grant cycle cannot take another stage on the Ethernet path, so the distance has to go. The
arbiter, the mask and fold and the slot pool need a region between the CAN FIFOs and the middle
of row A, or the fold can be made once for each bank beside it from the muxed identifier. For
CAN alone a pre-grant stage would use the spare cycles, with the FIFO still popped at the
grant. The cap sum of the release stage adds the eight queue counts in the insert cycle, and a
running total updated by inserts and takes would take it off the path. The filter bank read
needs a read register beside each bank, at one core cycle on the AHB answer, and the payload
write path a stage after the write mux, with a check that no reader can reach the word a cycle
early. The buffer chains of the placement repair would stay in any further run of this netlist,
so the placement stage's repair needs a look before the changed design goes on.

What was not checked
--------------------

Detailed route, extraction and sign-off timing of the changed design were not run. Hold was read
only in the stage reports (0.387 ns at ss and 0.050 ns at ff after global route). Crossings,
gate-level simulation, equivalence and the rtl check need the final netlist and were not run,
although the 34-bit FIFO keeps the storage names that the crossing list matches. The buffer
chains came from ``repair_timing`` and were not reproduced on another netlist. The grant cycle's
distances were read from one placement of each design only. Shift mode was not read. Placement
and the later stages ran with ``threads`` at 3 in ``flow/config.tcl``, where the committed
setting is 4.
