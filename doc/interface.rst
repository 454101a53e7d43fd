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
port to an output port. While ``rst_n`` is low, ``ahb_hreadyout`` and ``can_qactive`` are high
and every other output is low.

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
     - 0x8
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
     - 0x0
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
that same cycle are counted after it. A read never clears a counter.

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
     - messages dropped by the unpacker, and messages that their frame ends inside. A message
       is counted once the word that shows its fault has been read, even if the frame is then
       cut.
   * - 24, 25
     - ``ETH_OVERRUN[p]``
     - frames cut by a full crossing FIFO or a full hold list
   * - 26
     - ``DEADLINE_MISSES``
     - deadline misses, counted by the sweeper or by the next header of the rule
   * - 27
     - ``SWITCH_SENT``
     - packets sent on the switch stream, each counted once ``sw_tready`` has taken its last
       word
   * - 28 to 35
     - ``CAN_TX_SENT[k]``
     - messages sent on CAN channel ``k``, each counted once ``can_tx_ready`` has taken
       its last word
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
   * - ``WAY_MASK`` or ``WAY_SOURCES`` write and a header in the filter
     - A header granted in the two core cycles before the write takes effect takes its bank
       index from the old mask and its tag, source and format check from the new values. Later
       headers use the new values throughout.
   * - ``UDP_PORT`` write during a frame
     - The frame uses the value in force when its UDP destination port is parsed.
   * - ``TICK_DIVIDER`` write while the time base counts
     - The new value applies to the tick in progress. If the core cycles counted since the last
       tick already reach it, ``TIME`` advances in the next core cycle.
   * - AHB state access and a header of the same rule
     - ordered by grant; the access sees every earlier update and is seen by every later one
   * - AHB state write and the sweeper
     - ordered by grant like headers
   * - two updates of one rule in consecutive pipeline slots (headers, sweeper visits, AHB state
       writes)
     - Each sees the result of the one before, as if they were applied one at a time in grant
       order. An AHB state read returns the state after every earlier update, sweeper visits
       included.
   * - headers of several sources and an AHB state access in one cycle
     - One is granted a cycle: Ethernet port 0, then port 1, then the state access, then the CAN
       channels in round robin from the channel after the last one granted. A CAN header that
       needs a slot while none is free is passed over.
   * - the last free payload slot wanted by two headers
     - The header granted first takes it. A CAN header then waits for a slot, and an Ethernet
       header is granted as a discard and counted in ``DROP_NO_SLOT``.
   * - two sources' payload words for one bank in one cycle
     - one is written, the other waits; the order is free
   * - payload reads of several transmitters on one bank, or slot returns of several copies, in
       one cycle
     - One of each is served a cycle and the others wait. The order is free.
   * - decisions whose payloads are complete in the same cycle
     - They leave the release stage one a cycle in decision order. A message whose payload is
       still arriving is passed by later ones from other sources, and the messages of one source
       keep their order. Messages released from a hold list take the cycles in which nothing
       else is ready, and at least one every 32 cycles, the two ports in turn. A port whose hold
       list is full while a message waits for it goes first, port 0 before port 1.
   * - a copy for a full CAN queue
     - the lower key stays; equal keys keep the older entry
   * - a copy for a CAN queue that is full in the cycle the copy is placed, while the
       transmitter takes the head in that cycle or the next
     - The copy is handled as one for a full queue, even though the take frees a place. It
       evicts the last entry when its key is lower and is dropped otherwise, and either drop is
       counted in ``DROP_QUEUE``. The take is never displaced: a copy with a key below the head
       becomes the next head.
   * - a copy for a full CAN queue while two copies evicted from that queue still hold their
       slots
     - The release stage waits until one of those slots is returned. Nothing is dropped for it.
   * - a copy beyond the caps
     - dropped and counted; the other copies of the message go on
   * - copies of one message for several CAN queues that need more shared places than are free
     - The lower-numbered channels get the places, and the other copies are dropped and counted
       in ``DROP_CAP``. A shared place given back in the same cycle is free only from the next
       cycle.
   * - counter event and counter clear in one cycle
     - the clear wins
   * - several events of one counter in one cycle
     - All are counted. A message whose copies are dropped on three channels adds 3 to
       ``DROP_CAP``.
   * - ``IRQ_STATUS`` set and write-one-to-clear of the same bit in one cycle
     - the bit stays set
   * - write that clears the last enabled ``IRQ_STATUS`` bit, and ``ahb_irq``
     - ``ahb_irq`` follows ``IRQ_STATUS & IRQ_ENABLE`` one ``clk_core`` cycle and three to four
       ``clk_fab`` cycles late, so it can stay high for one ``clk_fab`` cycle after the transfer
       ends.
   * - ``CTRL.eth_enable[p]`` cleared while port ``p`` receives a frame
     - The port is held from the next core cycle for at least 4 core cycles, and
       ``STATUS`` shows it down. The frame is counted once in ``ETH_TRUNCATED[p]``, whether or
       not it carries messages, and sets ``IRQ_STATUS`` bit ``1 + p``. Its held messages are
       discarded, and beats during the hold are lost. Once the enable is set again, the port is
       released as soon as the clock monitor finds its clock running (64 clean toggles, which a
       clock that never stopped already has). Beats up to and including the frame's ``tlast``
       are then discarded, unless that ``tlast`` came during the hold.
   * - a stop or a port disable and the end of a frame
     - The frame is counted once. It is truncated if the port has not finished unpacking it when
       the hold begins, even when its ``tlast`` has already arrived. Otherwise it keeps the
       outcome of its own end (good, bad frame or overrun).
   * - an Ethernet word that meets a full crossing FIFO, or the error word of a frame cut before
       it
     - Its frame is cut at that word and counted in ``ETH_OVERRUN[p]``.
   * - two stops of one receive clock close together
     - A stop is declared only when, since the previous gap of 8 core cycles, the core has seen
       at least two changes of the port's toggle (two receive clock edges). A shorter burst of
       edges while the port is held changes nothing: the port stays held, nothing more is
       counted, and the release still needs 64 clean toggles.
   * - Q-channel request (``can_qreq_n`` falls) and CAN work
     - The core judges the CAN work in the cycle in which the CAN side's answer arrives. A busy
       answer (``can_rx_valid`` waiting, or a message partly received or sent), a CAN-bound
       descriptor, a queue entry, a CAN FIFO that is not empty, or any header in the decision
       pipeline then gives ``can_qdeny``. Work that arrives after that cycle does not undo the
       accept. It raises ``can_qactive`` within 2 core cycles and waits for the clock.
   * - ``can_qactive`` and a header in the decision pipeline
     - ``can_qactive`` is high while any header is in the decision pipeline, whatever its
       destinations turn out to be, because they are not known before the decision.
   * - Q-channel exit (``can_qreq_n`` rises) or the end of a denied request
     - ``can_qaccept_n`` rises, or ``can_qdeny`` falls, only after the CAN side has withdrawn its
       answer, which needs ``clk_can`` running. After an idle answer, ``can_rx_ready`` stays low
       until the CAN side withdraws it.
   * - AHB transfer while the core domain is still in reset after ``rst_n`` rises
     - It waits and is answered once the core domain leaves reset.
   * - AHB transfer before ``STATUS.init_done``
     - Registers and counters answer at once. A table access waits, with ``ahb_hreadyout`` low,
       until the tables are cleared (512 core cycles after the core reset).
   * - AHB transfer while an Ethernet port is held or ``clk_can`` is stopped
     - It is served as usual. These holds reset no register, counter or table.
   * - ``rst_n`` falls during an AHB transfer
     - The transfer is abandoned without an answer, and ``ahb_hreadyout`` goes high at once.
   * - DMA pass-through and any other traffic
     - The pass-through shares only ``clk_fab`` and the reset with the block and has no
       handshake. Every ``clk_fab`` cycle's input appears at the output at the next edge,
       whatever the AHB slave does. The outputs are 0 while the ``clk_fab`` domain is in reset
       and follow the inputs from its first edge after it leaves reset.
