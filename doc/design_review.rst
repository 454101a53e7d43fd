Design review
=============

The plan was reviewed against the requirements before design work began, by reading it and
working concrete cases through it. A second reading of the plan added cases R-1 to R-6. Each row
gives the failing case, its severity, the fix now in the specification, and the bench run
(``+test=NAME``) or flow run that covers it. Nothing in this table was found by simulation.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One container frame with nine 8-byte PDUs for each CAN channel fills eight queues of depth
       8 plus the switch FIFO, 80 descriptors against 64 slots. The next message for the idle
       switch finds no slot.
     - serious
     - CAN queues hold at most 40 slots (3 reserved for each queue, 16 shared) and the switch
       FIFO 16, so 8 slots stay free for reception. A copy over its cap is dropped and counted.
     - ``queues`` (every CAN queue full while traffic flows to the switch); ``restart`` keeps its
       load within the slots
   * - DR-2
     - The core judged quiescence on synchronized pointers 2 to 3 cycles late, accepted a stop
       request while a CAN header was in flight, and the message stayed stuck with its slot.
     - serious
     - A quiescence handshake into ``clk_can`` that answers only at message boundaries, and
       ``can_qactive`` for any CAN FIFO that is not empty.
     - ``restart`` (requests in every cycle of a CAN transfer)
   * - DR-3
     - After a link drop between frames, the next whole frame was discarded and counted as
       truncated; with the tail inside the hold, frame N+1 was lost and frame N counted up to
       three times.
     - serious
     - A frame-boundary flag in the rx domain, reset only by ``rst_n``, running through the
       hold. A cut frame is counted once, at the stop.
     - ``restart`` (stops between frames, with the tail inside the hold, and in pairs one
       receive clock apart)
   * - DR-4
     - A CAN domain reset in mid-message cut a frame on the bus, and after release a payload word
       was taken as a header and routed.
     - serious
     - The CAN domain has no reset of its own and is reset only with ``rst_n``, which the CAN
       controllers share.
     - ``resets`` (``rst_n`` in each cycle of a CAN transfer)
   * - DR-5
     - Both unpackers offer in one cycle while an AHB state access takes the next, and unpacker 1
       is decided in cycle 9.
     - serious
     - The AHB state slot ranks below unpacker headers and above CAN headers only, and no stage
       may be added ahead of the decision on the Ethernet path.
     - the decision-bound assertion in every run; AHB state reads during Ethernet bursts in
       ``workload``
   * - DR-6
     - Software disables an entry that a flood looks up every cycle: a delayed write never
       lands, an immediate one makes the meeting read undefined.
     - serious
     - Table writes go to the macro at once, the meeting lookup's read register takes the write
       data, and tables take whole words.
     - ``filter`` (a write to a word looked up every cycle)
   * - DR-7
     - Unrelated 0x100 messages from CAN 0 and CAN 3 hit one rule, so frames cross buses, share
       state and can echo.
     - serious
     - A 10-bit source set for each way gates its hits, and a message never goes back to its own
       channel.
     - ``filter`` (one identifier from two sources to two rules, and an echo case)
   * - DR-8
     - Three inserts for one queue in one cycle; a dropped message's slot reused while its words
       still arrive.
     - serious
     - A release stage with one entry a source passes one descriptor a cycle, and a slot is
       freed only after its last word is written.
     - ``queues`` (a dropped 64-byte message followed at once by a new allocation, and
       simultaneous completions)
   * - DR-9
     - The 180 DMA wires take 88% of channel AB's met3 tracks and overflow it before any local
       wire.
     - serious
     - The bundle is split: 112 eastbound wires over the south band and 68 westbound over
       channel AB, with the pins beside those bands.
     - global route overflow at the first placed run; pin sides in the floorplan check
   * - DR-10
     - The bands, the utilization and the unit counts of the plan disagreed (47,000 cells against
       38,000).
     - serious
     - The CAN queue size follows the first synthesis within 6 to 12, the first cut is
       re-derived, and each band stays under 65% placed density.
     - cell count at the first synthesis and utilization at the first placement (``runs/``)
   * - DR-11
     - The crossing FIFOs alone filled 68% of the south band, and the unpackers had no band.
     - serious
     - CAN FIFOs of 4 words, unpackers, arbiter and queues moved to channel AB, every band at no
       more than 65% placed density.
     - placed density per band at the first placement
   * - DR-12
     - On a mirrored filter bank 7 of 8 lookup address bits land near the north edge, 315 to 398
       um from the hash logic.
     - minor
     - Each orientation is chosen from the pin positions, and a strip of at least 15 um is kept
       at each side edge.
     - macro orientations in the floorplan check; global route at the first placed run
   * - R-1
     - A bus wakes while a stop request waits: ``can_rx_valid`` is held, ready stays low, and the
       CAN side never answers, so every receive stream blocks.
     - serious
     - The CAN side always answers: busy when a valid is pending or a message is unfinished.
       The core then denies and reception goes on.
     - ``restart`` (requests in every cycle of a CAN receive transfer)
   * - R-2
     - The first messages of a frame leave before the frame ends, so a frame cut by a stop or
       ending with ``tuser`` has already sent corrupted messages.
     - serious
     - Each port's hold list keeps a frame's descriptors until ``tlast`` without error, and a
       bad, overrun or cut frame is discarded whole.
     - ``formats`` (frames ending with ``tuser``, frames ending inside a message, hold-list
       overrun); ``restart`` (no message of a cut frame leaves)
   * - R-3
     - The state word cannot mark an old arrival, so after a counted miss or a wrap of silence a
       valid message is dropped as too early.
     - serious
     - An ``armed`` bit, set by a forwarded arrival of a rule with a minimum cycle time and
       cleared by the sweeper once that time has passed; the sweeper also moves expired rate times up to ``now``.
     - ``supervision`` (the armed bit, deadline misses, and the rate time after a full wrap of
       the time base)
   * - R-4
     - A queue that finds its highest entry by a scan evicts the wrong entry when two
       descriptors arrive in consecutive cycles.
     - serious
     - Queues are kept sorted with a one-cycle compare against every entry.
     - ``queues`` (bursts into one full queue in consecutive cycles)
   * - R-5
     - Standard 0x123 and extended 0x00000123 give the same index and tag, so an extended frame
       passes a rule written for the standard one.
     - serious
     - Each header carries its format bit, and each way has a 2-bit set of accepted formats.
     - ``filter`` (standard and extended identifiers of one value)
   * - R-6
     - Five stalled buses fill their queues to the shared CAN cap, and a healthy sixth bus loses
       every message.
     - serious
     - 3 slots reserved for each queue, 16 shared.
     - ``queues`` (five stalled channels)

Floorplan as built (second review)
----------------------------------

These cases work the floorplan of *Physical design* through with the SRAM abstracts' sizes and
pins, the unit cell areas and the core of 2,794.50 x 2,102.56 um. Track counts use met2 at
0.46 um and met4 at 0.92 um after the router's reserve, and delays use the slow-corner library.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FP-1
     - The north band is 5% of the 872 um of band height, 43.6 um, and after the 4 um halo
       over row C it holds 113,500 um2. Registers and counters (75,800 um2) and switch transmit
       (40,400 um2) alone need 116,200 um2, a placed density of 102% before the AHB slave and
       taps (180% in the 44% core). The switch flops cannot all sit in the north band.
     - serious
     - Make the north band about 10% (87 um, 49% dense) and the south band 35% (35% dense), and
       fence the switch stream flops against the north edge.
     - not fixed: in ``full-6`` the north band is 2.9% dense after the global route and the
       switch stream flops sit in the channels below it; their port paths pass the sign-off
       slack check (output setup +4.013 ns at ss)
   * - FP-2
     - The specification asks for 44% at about 1.3:1, and the flow sizes the core for 24%. The
       core is 5.88 mm2 against 4.45 mm2 at 44%, and global routing still overflows by 2,940
       units (route-5). Row A's gaps are not the limit at 24%, since about 900 to 1,330
       crossing wires meet 2,338 tracks there. At 44% the same wires meet 1,335 tracks.
     - serious
     - Place the eight CAN queues in the south band beside the transmit engines. One 47-bit
       insert bus then crosses row A instead of eight 46-bit heads, so about 600 to 1,020 wires
       cross at 44%, and the south band grows to hold the queues. Until 44% routes, list
       utilization and outline as pending with the best figure.
     - not fixed: utilization and outline pending (``route-3`` to ``route-6``, ``full-6``)
   * - FP-3
     - The stated core does not give 24%. Its free area of 3,405,500 um2 holds the 871,056 um2
       of placed cells at 25.6%, and only the 810,285 um2 of scan cells without the 7.5%
       allowance give 23.8%.
     - minor
     - Give one measure of utilization and the core that follows from it.
     - the flow reports one measure, the cells' share of the free area (``flow/report.tcl``):
       26.5% placed and 28.8% after the trees in ``full-6``
   * - FP-4
     - The switch stream budget omits the 0.4 ns uncertainty: 13.333 - 6.5 - 0.4 = 6.43 ns, not
       6.8 ns. On an output, the launch clock's insertion delay (3.5 ns, 3.68 ns with OCV) and
       clock-to-Q (0.75 ns) leave 2.0 ns from flop to pin. The pass-through bus has 8.4 ns, not
       8.6 ns, and 3.45 ns on its output half for 1.4 mm of wire.
     - minor
     - Restate both budgets with uncertainty and insertion delay. Both still meet if the
       output flops stay next to their pins.
     - not restated; the port paths are judged with their uncertainty and the built trees by
       the sign-off slack and clocks checks; on ``full-8`` to ``full-14`` the clocks
       check's port skew items and the slack check's output setup and hold items pass (on
       ``full-9`` to ``full-14`` the clocks check passes every item)
   * - FP-5
     - The unit table gives the filter banks' lookup port on the bottom face of row A in MX,
       and the row table and text give R0 with that port on top. In R0 the table port (port 0)
       faces the south band, so the AHB table bus crosses all three rows. The CAN transmit
       reads the "top face" of row C, but in MX that face carries port 0, the write port of
       payload 1.
     - minor
     - Give one orientation per row and the face of each port, and count the table bus in
       the row crossings.
     - fixed in the documents: *Physical design*, sections Units and their pins and Macro
       rows, give one orientation per row (row A and row C mirrored, row B upright) and the face
       of each port, as the floorplan script builds them and ``make check-floorplan`` holds them.
       The table bus is not yet counted in a crossing table.
   * - FP-6
     - The typical-only SRAM view is derated by 1.1, but the cell library's own slow to typical
       ratio is 1.9 to 2.3 (``buf_4``, ``nand2_1``, ``dfxtp_2``). At 2.1 the read data come
       1.1 ns after the falling edge, not 0.5 ns, and the read register's spare drops from
       nearly 6 ns to about 5 ns.
     - minor
     - Derate the SRAM view by the library's ratio and mark its figures as estimates.
     - open: the derate stays 1.1 and every SRAM figure is marked as an estimate
