Sennar-GFW specification
========================

Sennar-GFW is the CAN-to-Ethernet routing firewall of the central vehicle gateway SoC. It takes
messages from eight CAN FD controllers and from two 100BASE-T1 MACs, looks each one up in a
four-way filter, checks the matching rule's cycle time, rate and deadline, buffers the payload,
and hands a descriptor to the switch stream and to up to eight CAN transmit queues. The block is
one flat level, ``sennar_gfw``, on sky130hd with ten OpenRAM macros. The floorplan, clock trees
and scan chains as built are given at the end, and the reasons behind them are in *Physical
design*.

This document is the reference for the RTL, the Python reference model and the testbench. The
ports and registers as seen from outside are in *Sennar-GFW interface*.

Size
----

The plan put the block at about 38,000 placed cells. The first full synthesis gave 55,300 logic
cells (buffers and ties aside) with the CAN queues at 8 entries, and the accepted range for the
queue depth (6 to 12) does not reach the plan: at 6 entries the count is about 51,000. The
difference lies in units that the plan underestimated, mainly the buffer with its release stage,
hold lists and sorted queues (about 29,000 cells against 12,600 planned) and the 44 statistics
counters (about 5,700 cells). The queue depth is therefore 6, and the planned size of the block
is corrected to about 51,000 synthesized logic cells. Nothing was padded or cut to reach it.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Logic
   * - ``clk_core``
     - 13.333 ns
     - SoC PLL
     - arbiter, filter, supervisor, buffer, queues, switch stream, registers, monitors
   * - ``clk_fab``
     - 20 ns
     - fabric PLL, asynchronous
     - AHB-Lite slave, DMA pass-through registers
   * - ``clk_can``
     - 25 ns
     - CAN clock generator, asynchronous, gated at its root
     - CAN sides of the CAN receive and transmit crossing FIFOs
   * - ``rx_clk0``, ``rx_clk1``
     - 40 ns
     - PHY recovered clocks, asynchronous, stop on link loss
     - Ethernet byte packers, write sides of their crossing FIFOs

Every crossing goes through one of three wrappers: ``gfw_sync`` (two-flop synchronizer for
levels and toggles), ``gfw_reset_sync`` (asynchronous assertion, two-flop release, bypassed by
``test_mode``) and ``gfw_async_fifo`` (Gray pointers, two-flop pointer synchronizers, registered
read data). No other signal crosses a domain. In scan shift every clock port carries the 25 MHz
shift clock, and ``scan_en`` and ``test_mode`` are held at 1.

Sources, destinations and messages
----------------------------------

A message is a header and 0 to 64 payload bytes. Sources are numbered 0 to 7 for the CAN
receive channels, 8 for Ethernet port 0 and 9 for Ethernet port 1. Destinations are a 9-bit
set, bits 0 to 7 for the CAN transmit channels and bit 8 for the switch stream.

Inside the core a header is the packed structure ``gfw_pkg::header_t``:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``ide``
     - 1
     - 1 for a 29-bit (extended) identifier, 0 for an 11-bit (standard) one
   * - ``fdf``
     - 1
     - CAN FD frame
   * - ``brs``
     - 1
     - bit rate switch
   * - ``id``
     - 29
     - identifier, right-aligned (a standard identifier has ``id[28:11]`` zero)
   * - ``length``
     - 7
     - payload length in bytes, 0 to 64
   * - ``source``
     - 4
     - source number, 0 to 9

Payload words carry bytes little-endian: byte 0 of the payload is in bits 7:0 of the first
payload word. A payload of ``length`` bytes has ``ceil(length / 4)`` words, and unused bytes of
the last word are zero.

CAN stream format
~~~~~~~~~~~~~~~~~

Both CAN directions use one format on the 32-bit valid/ready streams (``can_rx_*``,
``can_tx_*``). Word 0 is ``{ide, fdf, brs, id[28:0]}``. Word 1 holds ``length`` in bits 6:0
and zero above. The payload words follow, and ``last`` is set on the final word of the message,
which is word 1 when the length is 0. The controller chooses the DLC on the bus from the length,
padding as ISO 11898-1 requires. Remote frames are not carried. A receive message whose word 1
has a length above 64 or nonzero bits 31:7, whose standard identifier has a bit above bit 10
set, or whose ``last`` comes on word 0, is missing on word 1 of a zero-length message or comes
on word 1 of a message with a nonzero length, is dropped and counted as malformed on that
channel, and the stream is resynchronized at the next word after ``last``. A ``last`` that comes
on a payload word before the final one, or is missing on the final one, is found only after the
header has been decided. The message is then dropped at the release stage (its slot freed,
no copy made) and counted as malformed, and the stream is resynchronized after ``last``. Such a
message still counts as decided and updates its rule's state like any other.

Each channel's crossing FIFO holds 8 words. A message of two header words must cross every 8
core cycles on each of the eight channels for the pipeline to make one decision a cycle, and
the FIFO's pointer round trip (about 9 core cycles) leaves a 4-word FIFO at one message every 9
cycles.

Switch stream format
~~~~~~~~~~~~~~~~~~~~

Each message on ``sw_*`` is one AXI4-Stream packet. Word 0 is ``{ide, fdf, brs, id[28:0]}``,
word 1 is ``{source[3:0], 2'b00, rule[9:0], 9'b0, length[6:0]}`` and the payload words follow.
``sw_tlast`` marks the last word. ``sw_tkeep`` is ``4'b1111`` on every word except the last
payload word, where it marks the valid bytes from bit 0 up.

Ethernet receive
----------------

Each MAC delivers its frames as bytes on an 8-bit AXI4-Stream without backpressure, from the
first byte of the destination address to the last byte before the FCS. ``tlast`` marks the
last byte and ``tuser`` on that beat marks a frame with an FCS or PHY error. ``gfw_eth_rx``
packs the bytes into 32-bit words, placing two zero pad bytes ahead of the first byte so that
the payload after a 14-byte or 18-byte (one VLAN tag) Ethernet header is word aligned. Each FIFO
word is ``{last, error, bytes[1:0], data[31:0]}`` (``bytes`` is the number of valid bytes minus
one, meaningful on the last word). The crossing FIFO holds 8 words. A beat that finds the FIFO
full sets an overrun flag; the frame is then cut at that point, marked in error and counted as
overrun.

The MAC is assumed to stop its stream when the link drops, possibly mid-frame, and to start the
next stream at a frame boundary after the link returns. A beat arriving while the port is held
in reset is lost (the port has no backpressure).

Unpacking
~~~~~~~~~

``gfw_unpacker`` reads the words of one port and emits single messages. It accepts:

.. list-table::
   :header-rows: 1

   * - Frame
     - Recognized by
     - Messages
   * - IEEE 1722 NTSCF
     - EtherType 0x22F0 (after at most one 0x8100 tag), subtype 0x82
     - ACF messages after the 12-byte header, up to ``ntscf_data_length`` bytes
   * - IEEE 1722 TSCF
     - EtherType 0x22F0, subtype 0x05
     - ACF messages after the 24-byte header, up to ``stream_data_length`` bytes
   * - IPv4/UDP container
     - EtherType 0x0800, IHL 5, protocol 17, no fragment, UDP destination port equal to
       ``UDP_PORT`` (nonzero)
     - PDUs with long headers (32-bit header identifier, 32-bit length, then the payload), up
       to the UDP length

An ACF message of type 0x01 (ACF CAN) has a 16-byte header, type 0x02 (ACF CAN Brief) an 8-byte
header. The identifier is ``can_identifier``, ``ide`` is the ``eff`` flag, ``fdf`` and ``brs``
the flags of those names, and the length is ``4 * acf_msg_length`` less the header and the
``pad`` field. Other ACF types are skipped by their length, and one that runs past its container
ends the container and is not counted. A PDU gives ``ide = 1``, ``fdf = 1``, ``brs = 0``, the
header identifier as ``id`` and its length as ``length``. PDUs are packed with no padding, so the
unpacker realigns bytes. Fewer than 2 bytes left in an ACF container, or fewer than 8 in a PDU
container, are ignored and not counted. Any other frame is skipped whole and not counted.

A message longer than 64 bytes, a PDU identifier above ``2^29 - 1`` or an ACF CAN message with
``rtr`` set is dropped and counted as malformed. So is a message that runs past its container,
and its frame keeps its own outcome, also when the message would run past the end of the frame.
An ACF message with ``acf_msg_length`` 0 is malformed whatever its type. It ends its container,
and its frame keeps its own outcome as well.

A frame that ends with ``tuser`` clear but inside a message is counted as a bad frame, and the
message is counted as malformed as well, unless it has been counted already or is of another ACF
type. If the header of such a message was good, the message is decided at that header, unless
the header has a nonzero length and ends on the frame's last byte. In a frame that ends with
``tuser`` set, a header that ends in the frame's last word is not decided.

Frame hold
~~~~~~~~~~

Messages from an Ethernet frame are decided as they arrive, but they leave the block only once
the frame has ended without error. Each port has a hold list of 8 descriptors in the release
stage. When the frame ends with ``tuser`` clear, the held descriptors are released in order, in
cycles that no decision uses, and at least one every 32 cycles (a port whose hold list is full
goes first);
when it ends in error, by overrun, or is cut by a stopped clock or a port disable, the held
descriptors are discarded, their slots freed, and the frame is counted once (bad frame,
overrun or truncated). A frame that has more than 8 forwarded messages overruns its hold list.
Its later messages are still decided, but the whole frame is discarded and counted as overrun.
Decisions, counters of decisions and supervision state are not undone by a discarded frame.

Decision pipeline
-----------------

One header a cycle enters the pipeline at the arbiter. Every header is decided within 8
``clk_core`` cycles of its last word leaving its crossing FIFO. The stages are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - ``gfw_arbiter`` grants one request and allocates a payload slot
   * - F1
     - the four masked identifiers give four bank addresses, presented to the filter banks
   * - F2
     - bank read data registered (the macros deliver after the falling edge)
   * - F3
     - tag compare, source and format gating, priority, rule number registered
   * - S1
     - rule number presented to the configuration and state banks
   * - S2
     - configuration and state read data registered, forwarding from the last two writes
   * - S3
     - checks and arithmetic, state written back, decision registered

The arbiter's request order is: the two unpackers (port 0 first), then an AHB state access,
then the eight CAN receive channels in round robin. A request is granted only if the
destination side can take it: a header with a nonzero length needs a free payload slot. A CAN
header without a free slot waits. An Ethernet header without a free slot is granted as a
discard: it is not looked up, its payload is dropped, and it is counted as ``DROP_NO_SLOT``. In a
cycle with no grant the sweeper takes the slot. No stage may be added on the Ethernet path ahead
of the decision.

Filter
~~~~~~

Way ``w`` (0 to 3) has a 29-bit mask ``WAY_MASK[w]``, a 10-bit source set and a 2-bit format set
in ``WAY_SOURCES[w]``, and a 256x32 bank. For a header, ``m = id & WAY_MASK[w]``, the bank index
is ``m[7:0] ^ m[15:8] ^ m[23:16] ^ {3'b0, m[28:24]}`` and the tag is ``m[28:8]``. A bank entry
is ``{valid[31], rule[30:21], tag[20:0]}``. Way ``w`` hits when the entry is valid, its tag
equals ``m[28:8]``, bit ``source`` of the source set is 1, and the format bit is 1 (bit 0 of
the format set for ``ide = 0``, bit 1 for ``ide = 1``). The lowest-numbered way that hits names
the rule. With no hit the message is dropped and counted as ``DROP_NO_RULE``.

Rule configuration and state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule ``r`` (0 to 1023) has one configuration word and one state word. Both tables are split
over two 512x32 macros: bank ``r[9]``, address ``r[8:0]``.

.. list-table:: Configuration word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - ``dest``
     - destination set
   * - 16:9
     - ``min_cycle``
     - minimum cycle time in ticks, 0 for no check
   * - 24:17
     - ``deadline``
     - deadline in ticks, 0 for none
   * - 27:25
     - ``burst``
     - messages allowed ahead of the rate
   * - 31:28
     - ``interval``
     - emission interval in ticks, 0 for no rate limit

.. list-table:: State word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 12:0
     - ``last``
     - tick of the last forwarded arrival (or of the last counted miss)
   * - 25:13
     - ``tat``
     - theoretical arrival time of the rate check
   * - 30:26
     - ``misses``
     - deadline misses, saturating at 31
   * - 31
     - ``armed``
     - the cycle check applies only while it is set

The time base ``now`` is a 13-bit tick counter, advanced once every ``TICK_DIVIDER + 1`` core
cycles. Time differences are taken modulo 8192 and read as ``d(a, b) = (a - b) mod 8192``.

For a header with rule ``r`` at time ``now``, a missed deadline is counted first. When
``deadline != 0`` and ``d(now, last) >= deadline``, the header sets
``misses = min(misses + 1, 31)``, ``last = now`` and ``armed = 0``, and ``DEADLINE_MISSES``
counts one and raises ``IRQ_STATUS`` bit 0, exactly as for a miss found by the sweeper (below).
Steps 1 to 5 then run on the updated state:

1. ``dest = config.dest`` with the bit of the header's own CAN channel cleared (a message never
   goes back to the channel it came from).
2. If ``dest`` is empty: drop, ``DROP_RULE``. State otherwise unchanged.
3. If ``armed`` and ``min_cycle != 0`` and ``d(now, last) < min_cycle``: drop, ``DROP_EARLY``.
   State otherwise unchanged.
4. If ``interval != 0`` and ``d(tat, now) < 4096`` and ``d(tat, now) > burst * interval``: drop,
   ``DROP_RATE``. State otherwise unchanged.
5. Otherwise forward to ``dest``. ``last = now``, ``armed = 1`` when ``min_cycle != 0`` (left
   unchanged otherwise), ``tat = max(tat, now) + interval`` when ``interval != 0`` (``max``
   taken as ``tat`` when ``d(tat, now) < 4096``, else ``now``).

A header that finds a miss can therefore not be dropped as early, since the miss has cleared
``armed``, and when it is dropped in step 2 or 4 the counted miss is still written back. For
example, with ``deadline = 10``, ``min_cycle = 20`` and ``last = 100``, a header at ``now = 112``
counts one miss and is checked as the first arrival of a disarmed rule. If it is forwarded, the
state holds ``last = 112``, ``armed = 1`` and the new miss count.

The sweeper visits rule ``sweep`` (counting 0 to 1023 and round) in each cycle where the
arbiter grants nothing. It reads both words and writes the state back with:

- ``armed = 0`` when ``d(now, last) >= min_cycle``;
- ``tat = now`` when ``interval != 0`` and ``d(tat, now) >= 4096`` (an expired time moved up);
- when ``deadline != 0`` and ``d(now, last) >= deadline``: ``misses = min(misses + 1, 31)``,
  ``last = now``, ``armed = 0``, and ``DEADLINE_MISSES`` counts one and raises ``IRQ_STATUS``
  bit 0.

Headers and the sweeper never count one expiry twice, because whichever counts it sets
``last = now``. Under a load that leaves no idle cycle, a missed deadline is counted by the next
header of its rule, so it is flagged late but not lost.

A pass of the sweeper takes 1,024 idle cycles (about 14 us), far shorter than a tick. Under a
load that leaves no idle cycle for longer than 4,096 ticks, an armed rule can read as early; the
specification accepts this, since one decision a cycle is the load limit.

Every state update, whether from a header, the sweeper or an AHB write, is a read in S2 and a
write in S3, and a later update of the same rule sees the result of every earlier one (the
pipeline forwards the last two writes). The outcome equals that of applying the updates one at
a time in grant order.

Table access
~~~~~~~~~~~~

AHB writes to the filter banks and the configuration go to port 0 of the macro at once. A
lookup that reads the same word at the same clock edge gets the new word. AHB reads of those
tables use port 0 as well. A state access (read or write) takes a pipeline slot, ranked below
unpacker headers and above CAN headers, so it is ordered with the headers around it: a read
returns the state after every update granted before it, and a write replaces the whole state
word. Tables take whole words only; any other size is answered with an AHB ERROR.

After the core reset the block clears every filter entry, configuration word and state word to
zero in 512 cycles, and sets ``STATUS.init_done``. Until then no request is granted and table
accesses wait.

Buffer, release and queues
--------------------------

Slots
~~~~~

The payload store has 64 slots of 16 words in two 512x32 macros: slot ``s`` is in bank
``s[0]`` at words ``16 * s[5:1]`` to ``16 * s[5:1] + 15``. A slot is taken at the grant of a
header with a nonzero length and freed when its last reader is done, or, for a message not
forwarded, when its last payload word has been written. Each of the ten sources writes its
payload words in order; up to two words are written a cycle, one a bank, round robin between
the sources that want the same bank. Readers (eight CAN transmit channels and the switch) share
the two read ports the same way. The order of service between sources is free.

Release stage
~~~~~~~~~~~~~

A decision enters the release stage, which has one entry a source. The entry waits until the
message's last payload word is written, and the stage then passes one descriptor a cycle, oldest
first, to its destinations (for an Ethernet source, to the port's hold list first). A dropped
message frees its slot at that point. A copy is made for each destination bit, and the slot
keeps a count of its copies.

Caps
~~~~

Descriptors in the CAN queues hold at most 40 slots together: each queue may always hold 3,
and a copy beyond its own 3 takes one of 16 shared places. The switch FIFO holds at most 16
descriptors. At least 8 slots are therefore always free for reception. A copy that finds no
place is dropped and counted as ``DROP_CAP``. A zero-length message holds no slot but counts
against the caps like any other copy. A CAN copy counts against its queue's places until its
transmitter has written its last word into the crossing FIFO, and a switch packet counts against
the switch FIFO until it has been sent.

CAN transmit queues
~~~~~~~~~~~~~~~~~~~

Each CAN channel has a queue of ``QUEUE_DEPTH`` descriptors (6) kept sorted in CAN arbitration
order, lowest first. The sort key is ``{id[28:18], 1, 1, id[17:0]}`` for an extended identifier
and ``{id[10:0], 0, 0, 18'b0}`` for a standard one, so a standard frame wins over an extended
frame with the same base identifier. A new descriptor is compared with every entry in one
cycle and inserted behind the entries with an equal key, so equal keys leave in arrival order.
When the queue is full, a new descriptor with a lower key than the last entry replaces it (the
last entry is dropped, counted as ``DROP_QUEUE``, and its slot copy released); otherwise the new
descriptor is dropped and counted. The channel's transmitter takes the head when its crossing
FIFO is free, reads the payload and sends the message; it never takes a second message before
the first has been written into the FIFO.

Switch stream
~~~~~~~~~~~~~

The switch FIFO holds 16 descriptors in arrival order. ``gfw_switch_tx`` reads each message's
payload and sends it as one packet. ``sw_tvalid`` stays high until ``sw_tready``, and the data
do not change while they wait.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Clears
     - Minimum length
   * - ``rst_n``
     - the SoC, asynchronously in every domain
     - every flop of the block, released in each domain through its own synchronizer
     - 100 ns (two cycles of the slowest running clock, 40 ns, plus margin). Each domain leaves
       reset at the second rising edge of its own clock after ``rst_n`` rises, so the CAN domain
       stays in reset while ``clk_can`` is stopped. The AHB slave ignores transfers and holds
       ``ahb_hreadyout`` high until its domain leaves reset, as AHB-Lite requires, so the first
       transfer may start in the clock cycle after that edge.
   * - Ethernet port ``p``
     - the core: the clock monitor on a stopped clock, or ``CTRL.eth_enable[p]`` low
     - the rx domain of port ``p`` except its toggle flop, its stop synchronizer and its frame-boundary flag, and in the
       same cycle the core side of its crossing FIFO and its unpacker
     - held until 64 clean toggles (monitor) or until the enable rises, then released through
       the rx synchronizer

The CAN domain has no reset of its own, because the CAN controllers share the gateway reset and
a reset in mid-message would cut a frame on the bus. A domain held in reset accepts no transfer.
The CAN side keeps ``can_rx_ready`` low, and an Ethernet port loses its beats. Only the frame in
progress when the hold begins is counted, as truncated.

Stopped receive clocks
~~~~~~~~~~~~~~~~~~~~~~

Each rx domain has a toggle flop, reset only by ``rst_n``, synchronized into ``clk_core``. With
no change for 8 core cycles the port is declared stopped, at most 14 core cycles after its last
edge. The core then holds the port in reset, flushes it, discards the held messages of the frame
in progress (a finished frame waiting for release still leaves) and counts the
frame in progress as truncated (once, at the stop, and only if a frame was in progress). It
releases the port after 64 further toggles with no gap of 8 cycles (about 198 core cycles).

A frame is in progress from the rising edge that samples its first beat. The rx domain writes a
frame's last word, or its error word, at the first rising edge after its ``tlast`` beat, and the
unpacker ends the frame within the 8 core cycles that follow when its output is not held up. A
stop before that edge therefore truncates the frame, and a stop after it leaves the frame its own
outcome. For example, a frame whose receive clock stops right after its first byte is counted
as truncated.

A frame-boundary flag in the rx domain, reset only by ``rst_n``, shows that the MAC is between
frames. It keeps running while the port is held. A beat with ``tlast`` sets it and any other
beat clears it. The MAC restarts at a frame boundary after a stop, so every stop that the core
detects also sets the flag. The core flips a toggle at the stop, which reaches the rx domain
through a synchronizer and sets the flag at the third rising edge of ``rx_clk`` after the
restart, even if a beat arrives in that cycle. A further stop is declared only after the core has
seen at least two toggles since the last gap of 8 cycles, so that at least one ``rx_clk`` edge has sampled
the flipped toggle. Two stops one receive edge apart would otherwise flip it back before the rx
domain saw it, and the flag would stay clear. While the port is held, such a short burst of
edges changes nothing else, since the release needs 64 clean toggles. After release the port discards beats while the
flag is clear, up to and including the next ``tlast``, and counts nothing for them.

A frame that starts after the release is therefore received whole when the MAC sent nothing
between the restart and the release. The tail of a cut frame that arrives after the restart
clears the flag again. If its ``tlast`` falls inside the hold, nothing of the tail is taken and
the next frame is whole. If its ``tlast`` comes after the release, the beats up to and including
it are discarded. A frame that begins while the port is held is not counted, not even by a
later stop that comes while its rest is being discarded. A port disable does not touch the flag,
because the MAC keeps sending and the rest of a frame in progress must still be discarded after
the release.

CAN clock Q-channel
~~~~~~~~~~~~~~~~~~~

``gfw_can_power`` is the device side of an AMBA Q-channel in ``clk_core`` (``can_qreq_n`` in,
``can_qaccept_n``, ``can_qdeny`` and ``can_qactive`` out). On a request it passes a quiescence
request into ``clk_can``. The CAN side stops accepting new receive messages at a message
boundary and answers through a synchronizer: idle when no ``can_rx_valid`` is pending, no
message is partly received or sent and its output flops are empty; busy otherwise, in which case
it accepts messages again. It always answers. The core accepts when the answer is idle and every
CAN transmit queue, every CAN crossing FIFO in both directions and the decision pipeline are
empty, and denies otherwise. While stopped it raises ``can_qactive`` within 2 core cycles of any
header in the decision pipeline (CAN-bound or not) or a CAN FIFO that is not empty. The generator restarts
the clock within 32 core cycles of ``can_qactive`` or of its own bus wake. After ``rst_n`` the
channel starts stopped, with ``can_qaccept_n`` low and ``can_qactive`` high, so that the CAN
domain can leave reset.

Counters and interrupt
----------------------

The counters (32 bits, wrapping, cleared by any write) and the interrupt are listed in
*Sennar-GFW interface*, section Counters.

Floorplan
---------

The core is sized from the synthesized netlist. Its standard cells take 759,532 um2 with every
flop counted at the area of its scan twin, and placement adds 7.5% for port, tree and repair
buffers, which gives 816,497 um2. Divided by the utilization of 24% and added to the 2,469,928 um2
of the ten macros, this is a core of 5.87 mm2, shaped at 1.33:1 and rounded to the site and row
grid: 2,794.50 x 2,102.56 um (5.88 mm2). Margins of 10.12 um on the west and east sides and
10.88 um on the south and north sides give a die of 2,814.74 x 2,124.32 um (5.98 mm2).

The macros leave 3,405,523 um2 free. The floorplan check reports the placed cells' share of it
as the utilization (23.8% in the second full pass). After clock tree synthesis and repair the
third pass holds 62,310 cells, which fill 25.6% of it.

The target of 44% utilization is not met. At 44% no arrangement routes: the three macro rows
overflowed global routing by 26,949 units at best (run records *route-1* to *route-3*), and units
held in bands beside their pins by 127,270 (run record *route-4*). The CAN and release logic is
two thirds of the cells, and its wires to the rest of the design must cross the filter row, whose
gaps at 44% hold about half the tracks that the crossing needs. The core is therefore sized for
the 24% at which the global route trial came nearest to clean (2,940 units, run record *route-5*),
and the die exceeds the 4.45 mm2 that the 44% outline allows.

Global placement packs the cells up to a target density, which is 0.40. At 0.60, the value chosen
for the 44% core, the middle of the 24% core filled to the target while its sides stayed empty,
and the crossing wires converged on the two middle gaps of row A. At 0.40 the cells spread over
the bands, and the same route trial overflows by 291 units (run record *route-5*).

Macro rows and bands
~~~~~~~~~~~~~~~~~~~~

The macros stand in three full-width rows. The rows take 1,230.58 um of the core height (397.5
um for row A, 416.54 um each for rows B and C), and the other 871.98 um is shared out between
the four bands. Each row's top edge is then set about 0.4 um above a multiple of 6.9 um, which is
the global router's tile, and moved up by less than a met3 pitch onto the met3 track grid, so the
bands as built differ slightly from their shares. The top edges end 0.41 um (row A), 0.55 um (row
B) and 0.45 um (row C) above a tile line.

The offset matters most for row A. It is mirrored, so the SRAM pins lie along its top edge, and
the tile row that holds them carries every wire from those pins. With the edge 1.09 um above the
line, the global route after the trees overflowed by 353 units, most of them in that tile row. At
0.41 um it overflowed by 48 over the whole die (run record *route-6*).

.. list-table::
   :header-rows: 1

   * - Band or row, south to north
     - Share
     - Height (um)
     - Contents
     - Cell density after the trees
   * - south band
     - 40%
     - 351.03
     - CAN and Ethernet front ends
     - 31.4%
   * - row A, MX
     -
     - 397.50 (y 361.91 to 759.41)
     - filter banks 0 to 3
     - 37.1%
   * - channel AB
     - 48%
     - 418.50
     - arbiter, filter compare, release stage, CAN queues, buffer
     - 30.9%
   * - row B, R0
     -
     - 416.54 (y 1,177.91 to 1,594.45)
     - state 0, state 1, payload 0
     - 18.1%
   * - channel BC
     - 7%
     - 59.46
     - supervision, payload read muxes
     - 3.0%
   * - row C, MX
     -
     - 416.54 (y 1,653.91 to 2,070.45)
     - configuration 0, configuration 1, payload 1
     - 3.7%
   * - north band
     - rest (5%)
     - 42.99
     - AHB slave, registers and counters, switch transmit
     - 1.2%

The densities are those of the third full pass after clock tree synthesis and repair, and for a
macro row they count the cells in its gaps. Most of the logic sits in the south band, row A's
gaps and channel AB, beside the pins and macro faces that it uses, and the fullest of them stays
well under the 65% that a band may reach.

The macros of a row are spread evenly between side strips of 20 um, so a gap is the core width
less the strips, the macros and one met4 pitch (by which a macro may move to reach its track),
divided by the number of gaps. Row A's four banks of 479.78 um leave three gaps of 278.2 um, and
rows B and C, with three macros of 683.1 um each, two gaps of 352.1 um. As built, the side strips
measure 20.5 to 20.9 um, the gaps 277.4 to 278.3 um in row A and 351.9 um in rows B and C. A halo
of 4 um surrounds every macro, and a soft blockage 20 um deep covers each of the 14 gap mouths
(both ends of the seven gaps).

Pins are placed by group along the edges, and their spans are in *Integration notes*, section
Outline and pins. The power grid is in *Physical design*, section Power grid.

Clock trees
-----------

Every clock has its own tree. The table counts the sinks of each clock from its pin through tree
buffers and clock gates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Flops
     - Clock gates
     - SRAM clock pins
   * - ``clk_core``
     - 13,006
     - 98
     - 20
   * - ``clk_fab``
     - 275
     - 0
     - 0
   * - ``clk_can``
     - 2,664
     - 0
     - 0
   * - ``rx_clk0``
     - 353
     - 0
     - 0
   * - ``rx_clk1``
     - 353
     - 0
     - 0

The four smaller clocks get H-trees from the tree builder, built of ``clkbuf_8`` and ``clkbuf_16``
over clustered sinks and rooted with a ``clkbuf_16`` at the centre of their sinks. Their port nets
are repaired with a 600 um wire limit.

``clk_core`` spans the whole die, and its tree is built by hand in ``flow/clock_trunk.tcl``. The
tree builder's own trunk crossed the macro rows straight, and the global route took those nets
round the rows, so the registers arrived at 4.67 to 7.05 ns at ss on the global route's estimates
of the fourth full pass (run record *route-7*). A trunk planned round the rows, with the tree
builder below nine register taps, still gave 4.61 to 5.20 ns (run *b4*). Its root and west
buffers each drove 1.6 mm of wire in three or four branches at 0.87 ns a stage, and the tree
builder put three or four levels of about 0.45 ns each under every tap (run record *cts-3*).

How short the tree can be follows from the Liberty tables at ss. A chain of ``clkbuf_16`` in which
each buffer drives a single wire covers 0.5 to 0.6 ns a millimetre at 1 to 2 mm spacing, and 0.6
to 0.7 ns with the 30% more wire capacitance that the global route shows. The pin is on the east
edge in channel AB. The farthest registers are about 3.4 mm from it along the channels and gaps
round the rows, and the farthest SRAM clock pin is 3.84 mm away. That distance takes a buffer at
the pin and two express stages, and a zone root and a leaf are needed below them, so the path to
the farthest registers has five ``clkbuf_16`` stages. It takes about 3.0 ns on placement estimates
and 3.2 to 3.3 ns on the global route's. The 3.5 ns limit can therefore be met, with little to
spare.

One ``clkbuf_16`` at the pin drives the heads of six express lines and the zone roots of hub E.
Every express buffer drives a single wire to its hubs or to the next express buffers, so no stage
carries another branch's wire. One line runs 1.4 mm west along channel AB to x 1,400 um, where
five more lines start towards the west of the channel, the west and middle of the south band and
the west of the north. The lines end at 13 hubs, which stand in channel AB, at the south mouths of
row A's gaps and in row B's gaps. A hub is a place rather than a cell. The zone roots of the hub
stand there side by side, and each drives 6 to 12 leaves or clock gates, fewer far from the pin so
that the far roots are fast.

The stage finds every place from the core, the macro rows and the ``clk_core`` pin. The trunk runs
at the pin's height. Hub E stands 6 um west of row A's east end, and the express buffers that
start there 10 um east of it. The other hubs in the channel, and the x bounds between their zones,
are fixed fractions of the core's width, since the channel is free of macros from end to end. The
south hubs stand in the middle of row A's gaps 2 um below the row, the north hubs in the middle of
row B's gaps, and the zones of two neighbouring gap hubs meet half way between them. The table
gives the places on the present floorplan.

The sinks are sorted into three bands by height. The south band takes the lower halves of row A's
gaps (up to row A's mid-height, y 560 um), channel AB takes the inner halves of the gaps of rows A
and B (up to row B's mid-height, y 1,386 um), and the north takes the rest. Within a band the registers are split by recursive
bisection into leaves of at most 16 registers within 90 um, each driven by a ``clkbuf_16`` at its
centre. A leaf of that size keeps its clock pins near 120 ps of slew at tt on the global route,
under the 150 ps target. The leaves are then grouped by bisection into zones of at most 450 um
under the hub that their band and x position select.

The 98 clock gates hang on zone roots of their own, in zones of at most 500 um, so that a
balancing delay ahead of a zone root moves one kind of branch only. The gates in the north are the
exception and share hub N1's zones. A gate's registers spread over up to 700 um, which the gate
drives too slowly, so they are split into leaves of 12 within 100 um, and the leaves go in sets of
four behind a ``clkbuf_16`` beside the gate. Driven directly from the gate, the leaves took 0.99 ns.
A gate whose registers fit one such leaf drives them itself.

``clk_core``'s 20 SRAM clock pins are taken off their net before the trees are built and become
sinks of its tree, each counted as three registers in the bisection. A macro therefore shares a
leaf with the flops around it and is not clocked ahead of the flops that read it. The other clocks
have no SRAM clock pins at present. Any that they had would be joined after the trees are built to
the register leaf of their own tree with the nearest pin. Within 40 um such a pin joins that leaf's
net. Further away it gets a ``clkbuf_16`` of its own, fed from the same net as the leaf's buffer
and placed beside that buffer up to 400 um and beside the macro beyond, so that its clock pin's
slew stays within 150 ps at tt.

.. list-table::
   :header-rows: 1

   * - Hub
     - Place (x, y in um)
     - Fed by
     - Sinks
     - Zones
   * - E
     - 2,780, 969
     - the pin buffer
     - channel AB east of x 2,300
     - 3
   * - ME
     - 2,000, 969
     - its own line
     - channel AB, x 1,700 to 2,300
     - 9
   * - MW
     - 1,400, 969
     - its own line
     - channel AB, x 1,100 to 1,700
     - 11
   * - W1
     - 1,000, 969
     - the line from x 1,400
     - channel AB, x 750 to 1,100
     - 14
   * - W2
     - 500, 969
     - the line from x 1,400
     - channel AB west of x 750
     - 13
   * - S3
     - 2,167, 360
     - its own line
     - south band east of x 1,788
     - 9
   * - S2
     - 1,408, 360
     - the line from x 1,400
     - south band, x 1,029 to 1,788
     - 14
   * - S1
     - 650, 360
     - the line from x 1,400
     - south band west of x 1,029
     - 11
   * - N2
     - 1,926, 1,400
     - its own line
     - north east of x 1,408
     - 8
   * - N1
     - 890, 1,400
     - the line from x 1,400
     - north west of x 1,408, and the clock gates in the north
     - 11
   * - GME
     - 2,100, 969
     - the line of ME
     - clock gates in channel AB east of x 1,850
     - 5
   * - GMW
     - 1,420, 850
     - its own line
     - clock gates in channel AB west of x 1,850 and in the south band west of x 1,788
     - 6
   * - GS3
     - 2,167, 480
     - the line of S3
     - clock gates in the south band east of x 1,788
     - 2

.. list-table::
   :header-rows: 1

   * - Cells of ``clk_core``'s tree
     - Count
     - Load
   * - pin buffer and express buffers, ``clkbuf_16``
     - 12
     - one wire each
   * - zone roots, ``clkbuf_16``
     - 116
     - 6 to 12 leaves or clock gates
   * - gate buffers, ``clkbuf_16``
     - 309
     - up to four leaves of a clock gate
   * - leaves, ``clkbuf_16``
     - 1,780
     - up to 16 registers within 90 um, or 12 within 100 um behind a gate
   * - balance buffers, ``clkbuf_2``
     - 490
     - one branch
   * - total
     - 2,707 (57,900 um2)
     -

The branches are balanced on the global route's estimates, since placement's miss the detours
round the rows. A branch is a zone root's registers or a clock gate's. ``balance_routed`` in
``flow/clock_balance.tcl`` routes the block and reads the median arrival of every branch, and the
latest median among branches of ten registers or more is the goal. Each branch that is early by
0.15 ns or more gets ``clkbuf_2`` cells (about 0.22 ns each at ss) ahead of its root, as many as
fit into the difference. The count is rounded down so that no branch ends up later than the goal.
Smaller branches are delayed as well, because a few sparse zones in the north hold little more
than SRAM clock pins. The block is routed again after each of the two rounds.

On the present design the last balance round reads clk_core's registers at 2.832 to 3.546 ns
at ss on the global route's estimates (median 3.201 ns). The latest branch,
``clkzone_S1_8_net``, is 0.046 ns over the 3.5 ns limit there. Every branch of hub S1 arrives
later after each round though none of them is delayed (``clkzone_S1_8_net`` at 3.289, 3.423 and
3.536 ns), while the balance's own global routes report congestion; the cause has not been
traced (run record *full-16*). On the present design's routed and extracted layout
``scripts/clock_tree_check.tcl`` reads clk_core at 2.734 to 3.806 ns at ss, 1.073 ns of skew,
the latest a CAN receive register, so both limits are missed at ss; tt and ff pass (run record
*full-17*).

The ECO figures come from the layout of *full-14*, which has the RTL before
the receive packer change and the hubs within 2 um of the places that the trunk script now
derives. The ECO stage steps the buffer below one CAN queue entry's clock gate down from
``clkbuf_16`` to ``clkbuf_4``, which moves that gate's twelve registers, the earliest sinks,
from 2.722 to 2.766 ns to 2.881 to 2.925 ns at ss in a timing session before the route. On the
routed and extracted result ``scripts/clock_tree_check.tcl`` then reads clk_core at 2.800 to
3.467 ns at ss, 0.667 ns of skew, 0.033 ns inside the limit (*eco-4*). On that layout before the
ECO, sign-off's clocks check passes, with the worst clock pin at 115.73 ps at tt and clk_core's
port registers at most 0.178 ns from their mean at ss (*full-14*).

The tree stage stops with an error on a floorplan that the trunk cannot serve: other than three
macro rows of 4, 3 and 3 macros, a ``clk_core`` pin that is not on the east edge in channel AB, a
hub or express buffer that would fall outside the core or within 6 um of a macro, or a sink that
no hub takes (``clock tree: no hub for band N``).

Clock nets route on met3 and met4 with the default rule. A rule of 0.3 um width and 0.6 um spacing
on the nets that drive tree buffers was tried in the second full pass and again on the third pass's
trees, and each time the global router turned it off net by net to relieve congestion
(``GRT-0273``) and ran its iterations again, without finishing (run record *route-6*).

Insertion delay and skew must stay within the limits of *Physical design*, section Clock trees.
``scripts/clock_tree_check.tcl`` measures them on the extracted parasitics of the final layout.

Scan
----

Every flop is replaced by its scan twin before global placement, so 16,651 flops are scan flops,
on 8 chains. ``scan_out`` is tied low in the RTL, and the chains are stitched after global
placement. Each domain's flops are ordered along a serpentine through horizontal strips and cut
into runs of equal length, so no chain mixes clock domains and the lengths follow from the flop
count of each domain. No chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``clk_core``
     - 3,251
   * - 1
     - ``clk_core``
     - 3,252
   * - 2
     - ``clk_core``
     - 3,251
   * - 3
     - ``clk_core``
     - 3,252
   * - 4
     - ``clk_fab``
     - 275
   * - 5
     - ``clk_can``
     - 2,664
   * - 6
     - ``rx_clk0``
     - 353
   * - 7
     - ``rx_clk1``
     - 353

``test_mode`` drives the clock gates' test enable and bypasses the reset synchronizers. In shift
every clock pin carries the 25 MHz shift clock, with ``scan_en`` and ``test_mode`` at 1.

The shift constraints do not check hold from a register into the ``D`` pin of a scan flop, since
``scan_en`` selects ``SCD`` in every flop and those paths carry no data in shift.
``scripts/shift_capture_check.tcl`` (``make shift-capture-check``) proves on the final layout that
every pin left out is such a ``D`` pin. *Integration notes*, section Scan and test mode, gives
what this means for capture.
