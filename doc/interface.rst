Sennar-GFW interface
====================

This is what the block shows at its ports and registers. The behaviour behind it is in the
*Sennar-GFW specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``clk_fab``, ``clk_can``, ``rx_clk0``, ``rx_clk1``
     - in
     - 1
     -
     - clocks
   * - ``rst_n``
     - in
     - 1
     - async
     - gateway reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - ``clk_fab``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - ``clk_fab``
     - AHB-Lite slave outputs, registered
   * - ``ahb_irq``
     - out
     - 1
     - ``clk_fab``
     - interrupt, level, high while ``IRQ_STATUS & IRQ_ENABLE`` is nonzero
   * - ``sw_tdata[31:0]``, ``sw_tkeep[3:0]``, ``sw_tlast``, ``sw_tvalid``
     - out
     -
     - ``clk_core``
     - switch stream
   * - ``sw_tready``
     - in
     - 1
     - ``clk_core``
     - switch stream ready
   * - ``can_rx_data[255:0]``, ``can_rx_last[7:0]``, ``can_rx_valid[7:0]``
     - in
     -
     - ``clk_can``
     - CAN receive streams, channel ``k`` on bits ``32k+31:32k`` and ``k``
   * - ``can_rx_ready[7:0]``
     - out
     - 8
     - ``clk_can``
     - CAN receive ready
   * - ``can_tx_data[255:0]``, ``can_tx_last[7:0]``, ``can_tx_valid[7:0]``
     - out
     -
     - ``clk_can``
     - CAN transmit streams
   * - ``can_tx_ready[7:0]``
     - in
     - 8
     - ``clk_can``
     - CAN transmit ready
   * - ``eth0_rx_tdata[7:0]``, ``eth0_rx_tvalid``, ``eth0_rx_tlast``, ``eth0_rx_tuser``
     - in
     -
     - ``rx_clk0``
     - Ethernet port 0 receive bytes, no backpressure
   * - ``eth1_rx_tdata[7:0]``, ``eth1_rx_tvalid``, ``eth1_rx_tlast``, ``eth1_rx_tuser``
     - in
     -
     - ``rx_clk1``
     - Ethernet port 1 receive bytes, no backpressure
   * - ``dma_w_in[111:0]``
     - in
     - 112
     - ``clk_fab``
     - DMA eastbound, west edge
   * - ``dma_e_out[111:0]``
     - out
     - 112
     - ``clk_fab``
     - ``dma_w_in`` one cycle later, east edge
   * - ``dma_e_in[67:0]``
     - in
     - 68
     - ``clk_fab``
     - DMA westbound, east edge
   * - ``dma_w_out[67:0]``
     - out
     - 68
     - ``clk_fab``
     - ``dma_e_in`` one cycle later, west edge
   * - ``can_qreq_n``
     - in
     - 1
     - async
     - Q-channel request, active low
   * - ``can_qaccept_n``, ``can_qdeny``, ``can_qactive``
     - out
     - 1
     - ``clk_core``
     - Q-channel answers
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls, 0 in functional use
   * - ``scan_in[7:0]``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     -
     - scan chain outputs (low until the chains are stitched)

Every output is driven by a flop and every input lands on a flop. No path runs from an input
port to an output port.

AHB-Lite
--------

The slave answers 32-bit transfers at 16-bit byte addresses. Each access crosses to
``clk_core`` and back, so ``ahb_hreadyout`` is low for a few ``clk_fab`` cycles on every
transfer (wait states). Transfers of 8 or 16 bits are allowed on registers (read as the whole
word, written byte by byte), and answered with ERROR on the tables. An address with no register
or table behind it reads 0 and ignores writes. ``ahb_hprot``, ``ahb_hburst`` and
``ahb_hmastlock`` are not used.

.. list-table:: Address map
   :header-rows: 1

   * - Byte address
     - Contents
   * - 0x0000 to 0x00FF
     - control and status registers
   * - 0x0100 to 0x01FF
     - counters
   * - 0x4000 to 0x4FFF
     - filter banks: way ``addr[11:10]``, index ``addr[9:2]``
   * - 0x8000 to 0x8FFF
     - rule configuration: rule ``addr[11:2]``
   * - 0xC000 to 0xCFFF
     - rule state: rule ``addr[11:2]``

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4746_5701
     - block identifier and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0
     - bit 0 ``eth_enable[0]``, bit 1 ``eth_enable[1]``
   * - 0x008
     - ``STATUS``
     - RO
     -
     - bit 0 ``init_done``, bit 1 port 0 up, bit 2 port 1 up (enabled and not held), bit 3 CAN
       clock stopped (Q-channel in its stopped state)
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0x0
     - bit 0 deadline miss, bit 1 port 0 frame truncated, bit 2 port 1 frame truncated, bit 3
       a message dropped by a cap or a full queue
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0x0
     - one enable for each ``IRQ_STATUS`` bit
   * - 0x014
     - ``TICK_DIVIDER``
     - RW
     - 7499
     - bits 15:0, the time base ticks every ``TICK_DIVIDER + 1`` core cycles (100 us at 75 MHz)
   * - 0x018
     - ``TIME``
     - RO
     -
     - bits 12:0, the time base ``now``
   * - 0x01C
     - ``UDP_PORT``
     - RW
     - 0x0
     - bits 15:0, UDP destination port of container PDUs; 0 disables them
   * - 0x020 + 4w
     - ``WAY_MASK[w]``
     - RW
     - 0x0
     - bits 28:0, identifier mask of way ``w``
   * - 0x030 + 4w
     - ``WAY_SOURCES[w]``
     - RW
     - 0x0
     - bits 9:0 source set, bit 16 standard identifiers accepted, bit 17 extended accepted

A register write takes effect in ``clk_core`` before ``ahb_hreadyout`` rises, so the next
transfer sees it.

Counters
~~~~~~~~

Each counter is 32 bits at ``0x100 + 4i``, counts in ``clk_core``, wraps, and is cleared by any
write. A read returns the count at the ``clk_core`` cycle in which the request arrives; events in
that same cycle are counted after it.

.. list-table::
   :header-rows: 1

   * - i
     - Name
     - Counts
   * - 0 to 9
     - ``RX_MESSAGES[s]``
     - headers of source ``s`` granted by the arbiter (discards included)
   * - 10
     - ``FORWARDED``
     - decisions that forward to at least one destination
   * - 11
     - ``DROP_NO_RULE``
     - headers with no filter hit
   * - 12
     - ``DROP_RULE``
     - headers whose rule has an empty destination set
   * - 13
     - ``DROP_EARLY``
     - headers dropped by the cycle-time check
   * - 14
     - ``DROP_RATE``
     - headers dropped by the rate check
   * - 15
     - ``DROP_NO_SLOT``
     - Ethernet headers granted as discards for lack of a free slot
   * - 16
     - ``DROP_QUEUE``
     - CAN copies dropped by a full queue (the new copy or the evicted last entry)
   * - 17
     - ``DROP_CAP``
     - copies dropped by a slot cap or a full switch FIFO
   * - 18, 19
     - ``ETH_TRUNCATED[p]``
     - frames cut by a stopped clock or a port disable
   * - 20, 21
     - ``ETH_BAD_FRAME[p]``
     - frames ending with ``tuser`` set, or ending inside a message of their container
   * - 22, 23
     - ``ETH_MALFORMED[p]``
     - messages dropped by the unpacker
   * - 24, 25
     - ``ETH_OVERRUN[p]``
     - frames cut by a full crossing FIFO or a full hold list
   * - 26
     - ``DEADLINE_MISSES``
     - deadline misses, counted by the sweeper or by the next header of the rule
   * - 27
     - ``SWITCH_SENT``
     - packets sent on the switch stream
   * - 28 to 35
     - ``CAN_TX_SENT[k]``
     - messages sent on CAN channel ``k``
   * - 36 to 43
     - ``CAN_MALFORMED[k]``
     - CAN receive messages dropped as malformed on channel ``k`` (before or after their
       decision)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - AHB write to a filter or configuration word that a lookup reads at the same edge
     - the lookup sees the new word
   * - AHB state access and a header of the same rule
     - ordered by grant; the access sees every earlier update and is seen by every later one
   * - AHB state write and the sweeper
     - ordered by grant like headers
   * - two sources' payload words for one bank in one cycle
     - one is written, the other waits; the order is free
   * - a copy for a full CAN queue
     - the lower key stays; equal keys keep the older entry
   * - a copy beyond the caps
     - dropped and counted; the other copies of the message go on
   * - counter event and counter clear in one cycle
     - the clear wins
   * - ``IRQ_STATUS`` set and write-one-to-clear of the same bit in one cycle
     - the bit stays set
