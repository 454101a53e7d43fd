bench-2: receive-clock stops at a frame's first byte and just after its end
===========================================================================

The restart run drew a cut frame's stop from its 8th byte to its last but one, and a stop
between frames 10 to 14 receive edges after the previous ``tlast``, so no stop fell in a frame's
first bytes or just after its end. A new ``stops`` run plays those phases on each port: a stop
right after the first byte, and stops 0, 1 and 2 receive edges after the ``tlast`` of a good
frame for the switch. The restart run now draws each stop over every byte of a frame and 0 to
16 edges after its end, and the model decides each outcome (commit 2b8b36d).

Both fail on the packer as it stood (``rtl/gfw_eth_rx.sv`` before commit 3d3a583). The
registers are ``ETH_TRUNCATED[0]`` (0x0148), ``ETH_TRUNCATED[1]`` (0x014c) and ``IRQ_STATUS``
(0x000c)::

   stops:   AHB read of 0x0148 gave 0x00000000, expected 0x00000001
            AHB read of 0x000c gave 0x00000000, expected 0x00000002
            AHB read of 0x000c gave 0x00000002, expected 0x00000000
            AHB read of 0x0148 gave 0x00000004, expected 0x00000003
   restart: AHB read of 0x0148 gave 0x0000003d, expected 0x00000036
            AHB read of 0x014c gave 0x00000039, expected 0x00000032

The packer registers a beat and takes it at the next receive edge, and its busy flag, which the
clock monitor reads as a frame in progress, rose only when the beat was taken. A stop right
after the first byte therefore found no frame in progress. Busy also stayed up for one edge after
every FIFO write, so that the core never saw it fall before the write pointer of the same word.
A stop right after the write of a frame's last word left it up, and the frame, delivered by the
unpacker a few core cycles later, was counted as truncated as well.

Busy now rises at the edge that registers a beat that the packer will take, and falls at the edge
that writes the frame's last word or error word. The core keeps its synchronized copy one cycle
longer, because the busy and pointer synchronizers can resolve that edge one core cycle apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Before 3d3a583
     - At 3d3a583 and after
   * - ``stops``
     - BENCH FAIL, 20 errors
     - BENCH PASS, 10,911 cycles
   * - ``restart`` (widened)
     - BENCH FAIL, 2 errors
     - BENCH PASS, 47,691 of 50,000 cycles
   * - the six other runs
     - BENCH PASS
     - BENCH PASS

With eight seeds of the case generator the changed packer passed every time (restart at most
47,923 cycles) and the old one failed every time. At commit 2b8b36d sign-off's bench check passes
15 of 15 items, coverage reads 98.97% of lines and 98.14% of branches, and mutants catches 30 of
30 and 20 of 20.

The documents leave one phase open. A single receive edge between two close stops, 100 to
187 ns after the last edge, can land on either side of the core's stop declaration, so a frame
stopped 0 edges after its ``tlast`` with such an edge is not played.
