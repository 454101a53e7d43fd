"""Sennar-GFW reference model: message formats, unpacker, filter, supervision, buffers and queues."""

from dataclasses import dataclass, field

CAN_CHANNELS = 8
SOURCE_ETH = (8, 9)
DEST_SWITCH = 8
WAYS = 4
RULES = 1024
SLOTS = 64
QUEUE_DEPTH = 6
QUEUE_RESERVED = 3
CAN_SHARED_PLACES = 16
SWITCH_DEPTH = 16
HOLD_DEPTH = 8
TIME_MOD = 8192
HALF_TIME = 4096
MAX_LENGTH = 64

# counter indices
RX_MESSAGES = 0
FORWARDED = 10
DROP_NO_RULE = 11
DROP_RULE = 12
DROP_EARLY = 13
DROP_RATE = 14
DROP_NO_SLOT = 15
DROP_QUEUE = 16
DROP_CAP = 17
ETH_TRUNCATED = 18
ETH_BAD_FRAME = 20
ETH_MALFORMED = 22
ETH_OVERRUN = 24
DEADLINE_MISSES = 26
SWITCH_SENT = 27
CAN_TX_SENT = 28
CAN_MALFORMED = 36
COUNTERS = 44

# register addresses
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_IRQ_STATUS = 0x00C
REG_IRQ_ENABLE = 0x010
REG_TICK_DIVIDER = 0x014
REG_TIME = 0x018
REG_UDP_PORT = 0x01C
ID_VALUE = 0x47465701


def reg_way_mask(way):
    return 0x020 + 4 * way


def reg_way_sources(way):
    return 0x030 + 4 * way


def counter_address(index):
    return 0x100 + 4 * index


def filter_address(way, index):
    return 0x4000 | (way << 10) | (index << 2)


def config_address(rule):
    return 0x8000 | (rule << 2)


def state_address(rule):
    return 0xC000 | (rule << 2)


def time_diff(a, b):
    return (a - b) % TIME_MOD


# Messages and stream formats

@dataclass(frozen=True)
class Message:
    ide: int
    fdf: int
    brs: int
    id: int
    payload: bytes = b""
    source: int = 0

    @property
    def length(self):
        return len(self.payload)

    def word0(self):
        return (self.ide << 31) | (self.fdf << 30) | (self.brs << 29) | (self.id & 0x1FFFFFFF)

    def key(self):
        return arbitration_key(self.ide, self.id)


def arbitration_key(ide, ident):
    if ide:
        return ((ident >> 18) & 0x7FF) << 20 | 0b11 << 18 | (ident & 0x3FFFF)
    return (ident & 0x7FF) << 20


def payload_words(payload):
    padded = payload + bytes((-len(payload)) % 4)
    return [int.from_bytes(padded[i:i + 4], "little") for i in range(0, len(padded), 4)]


def can_stream_words(message):
    """Words of one message on a CAN stream; last is set on the final word."""
    return [message.word0(), message.length] + payload_words(message.payload)


def switch_packet_words(message, rule):
    word1 = (message.source << 28) | (rule << 16) | message.length
    return [message.word0(), word1] + payload_words(message.payload)


def switch_last_keep(message):
    remainder = message.length % 4
    if message.length == 0 or remainder == 0:
        return 0xF
    return (1 << remainder) - 1


# Ethernet frames

def mac_header(ethertype, vlan=None, destination=0x01005E000001, source=0x020000000001):
    header = destination.to_bytes(6, "big") + source.to_bytes(6, "big")
    if vlan is not None:
        header += (0x8100).to_bytes(2, "big") + (vlan & 0xFFFF).to_bytes(2, "big")
    return header + ethertype.to_bytes(2, "big")


def acf_can(message, brief=False, rtr=0, pad=None, bus=0, length_quadlets=None):
    """An ACF CAN (16-byte header) or ACF CAN Brief (8-byte header) message."""
    header_bytes = 8 if brief else 16
    if pad is None:
        pad = (-message.length) % 4
    body = message.payload + bytes(pad)
    if length_quadlets is None:
        length_quadlets = (header_bytes + len(body)) // 4
    kind = 0x02 if brief else 0x01
    flags = (pad << 6) | (rtr << 4) | (message.ide << 3) | (message.brs << 2) | (message.fdf << 1)
    out = ((kind << 9) | length_quadlets).to_bytes(2, "big") + bytes([flags, bus & 0x1F])
    if not brief:
        out += (0x0102030405060708).to_bytes(8, "big")
    out += (message.id & 0x1FFFFFFF).to_bytes(4, "big")
    return out + body


def acf_other(kind, body):
    """An ACF message of another type, skipped by its length."""
    body = body + bytes((-(len(body) + 2)) % 4)
    return (((kind & 0x7F) << 9) | ((len(body) + 2) // 4)).to_bytes(2, "big") + body


def ntscf(acf, data_length=None, sequence=0):
    if data_length is None:
        data_length = len(acf)
    header = bytes([0x82, (data_length >> 8) & 0x7, data_length & 0xFF, sequence & 0xFF])
    return header + (0x1122334455667788).to_bytes(8, "big") + acf


def tscf(acf, data_length=None, sequence=0):
    if data_length is None:
        data_length = len(acf)
    header = bytes([0x05, 0x00, sequence & 0xFF, 0x00])
    header += (0x1122334455667788).to_bytes(8, "big") + bytes(8)
    header += data_length.to_bytes(2, "big") + bytes(2)
    return header + acf


def pdu(ident, payload, length=None):
    if length is None:
        length = len(payload)
    return ident.to_bytes(4, "big") + length.to_bytes(4, "big") + payload


def ipv4_udp(pdus, port, udp_length=None, ihl=5, protocol=17, fragment=0):
    udp_payload = b"".join(pdus)
    if udp_length is None:
        udp_length = 8 + len(udp_payload)
    udp = (40000).to_bytes(2, "big") + port.to_bytes(2, "big") + udp_length.to_bytes(2, "big")
    udp += bytes(2) + udp_payload
    total = 4 * ihl + len(udp)
    ip = bytes([0x40 | ihl, 0]) + total.to_bytes(2, "big") + (0x1234).to_bytes(2, "big")
    ip += fragment.to_bytes(2, "big") + bytes([64, protocol]) + bytes(2)
    ip += bytes([192, 168, 1, 10, 192, 168, 1, 20]) + bytes(4 * ihl - 20)
    checksum = 0
    for i in range(0, len(ip), 2):
        checksum += (ip[i] << 8) | ip[i + 1]
    while checksum >> 16:
        checksum = (checksum & 0xFFFF) + (checksum >> 16)
    checksum = ~checksum & 0xFFFF
    ip = ip[:10] + checksum.to_bytes(2, "big") + ip[12:]
    return ip + udp


def ethernet_frame(ethertype, body, vlan=None, minimum=60, destination=0x01005E000001,
                   source=0x020000000001):
    frame = mac_header(ethertype, vlan, destination, source) + body
    return frame + bytes(max(0, minimum - len(frame)))


@dataclass
class UnpackResult:
    messages: list = field(default_factory=list)
    malformed: int = 0
    cut: bool = False


def unpack(frame, udp_port, source):
    """Messages of one Ethernet frame (without FCS) as the unpacker emits them."""
    result = UnpackResult()
    offset = 12
    ethertype = int.from_bytes(frame[offset:offset + 2], "big")
    offset += 2
    if ethertype == 0x8100:
        ethertype = int.from_bytes(frame[offset + 2:offset + 4], "big")
        offset += 4
    body = frame[offset:]
    if ethertype == 0x22F0 and len(body) >= 1 and body[0] == 0x82 and len(body) >= 12:
        data_length = ((body[1] & 0x7) << 8) | body[2]
        _unpack_acf(body[12:12 + data_length], data_length, source, result)
    elif ethertype == 0x22F0 and len(body) >= 24 and body[0] == 0x05:
        data_length = int.from_bytes(body[20:22], "big")
        _unpack_acf(body[24:24 + data_length], data_length, source, result)
    elif ethertype == 0x0800 and udp_port != 0 and len(body) >= 28:
        ihl = body[0] & 0xF
        version = body[0] >> 4
        fragment = int.from_bytes(body[6:8], "big") & 0x3FFF
        if version == 4 and ihl == 5 and body[9] == 17 and fragment == 0:
            udp = body[20:]
            if int.from_bytes(udp[2:4], "big") == udp_port:
                udp_length = int.from_bytes(udp[4:6], "big")
                _unpack_pdus(udp[8:udp_length], udp_length - 8, source, result)
    return result


def _frame_ends_inside(data, start, end, result):
    """A frame that ends inside a message ends bad, and the message is malformed once."""
    if start < len(data) < end:
        result.malformed += 1
        result.cut = True
        return True
    return False


def _unpack_acf(data, data_length, source, result):
    offset = 0
    while offset + 2 <= data_length:
        if _frame_ends_inside(data, offset, offset + 2, result):
            return
        word = int.from_bytes(data[offset:offset + 2], "big")
        kind = word >> 9
        size = 4 * (word & 0x1FF)
        if size == 0:
            result.malformed += 1
            return
        if offset + size > data_length:
            if kind in (1, 2):
                result.malformed += 1
            return
        if _frame_ends_inside(data, offset, offset + size, result):
            return
        if kind in (1, 2):
            header_bytes = 16 if kind == 1 else 8
            flags = data[offset + 2]
            pad = flags >> 6
            rtr = (flags >> 4) & 1
            ident = int.from_bytes(data[offset + header_bytes - 4:offset + header_bytes], "big")
            length = size - header_bytes - pad
            # a standard identifier has bits 28:11 zero, so a wider one cannot be carried
            standard_bad = not (flags >> 3) & 1 and (ident & 0x1FFFFFFF) > 0x7FF
            if rtr or standard_bad or length > MAX_LENGTH or length < 0:
                result.malformed += 1
            else:
                start = offset + header_bytes
                result.messages.append(Message(
                    ide=(flags >> 3) & 1, fdf=(flags >> 1) & 1, brs=(flags >> 2) & 1,
                    id=ident & 0x1FFFFFFF, payload=bytes(data[start:start + length]),
                    source=source))
        offset += size


def _unpack_pdus(data, data_length, source, result):
    offset = 0
    while offset + 8 <= data_length:
        if _frame_ends_inside(data, offset, offset + 8, result):
            return
        ident = int.from_bytes(data[offset:offset + 4], "big")
        length = int.from_bytes(data[offset + 4:offset + 8], "big")
        if offset + 8 + length > data_length:
            result.malformed += 1
            return
        if _frame_ends_inside(data, offset, offset + 8 + length, result):
            return
        if length > MAX_LENGTH or ident > 0x1FFFFFFF:
            result.malformed += 1
        else:
            start = offset + 8
            result.messages.append(Message(ide=1, fdf=1, brs=0, id=ident,
                                           payload=bytes(data[start:start + length]),
                                           source=source))
        offset += 8 + length


CAN_GOOD = 0
CAN_BAD_HEADER = 1
CAN_BAD_PAYLOAD = 2


def can_receive_check(words):
    """How a CAN receive word sequence is taken.

    CAN_BAD_HEADER: dropped before its header is offered. CAN_BAD_PAYLOAD: last early or late
    inside the payload, so the header is decided and the message dropped at release.
    """
    if len(words) < 2:
        return CAN_BAD_HEADER
    word0, length = words[0], words[1]
    if length > MAX_LENGTH or length >> 7:
        return CAN_BAD_HEADER
    if not word0 >> 31 and word0 & 0x1FFFF800:
        return CAN_BAD_HEADER
    if length == 0 and len(words) != 2:
        return CAN_BAD_HEADER
    if len(words) != 2 + (length + 3) // 4:
        return CAN_BAD_PAYLOAD
    return CAN_GOOD


def can_receive_valid(words):
    """True when a CAN receive word sequence is a well-formed message."""
    return can_receive_check(words) == CAN_GOOD


def can_receive_header(words, source):
    """The header of a CAN receive message, for its decision."""
    word0 = words[0]
    length = words[1] & 0x7F
    payload = b"".join(word.to_bytes(4, "little") for word in words[2:])
    payload = (payload + bytes(length))[:length]
    return Message(ide=word0 >> 31, fdf=(word0 >> 30) & 1, brs=(word0 >> 29) & 1,
                   id=word0 & 0x1FFFFFFF, payload=payload, source=source)


# Filter

def way_index(masked):
    return (masked ^ (masked >> 8) ^ (masked >> 16) ^ (masked >> 24)) & 0xFF


def way_tag(masked):
    return (masked >> 8) & 0x1FFFFF


def filter_entry(rule, masked):
    return (1 << 31) | (rule << 21) | way_tag(masked)


@dataclass
class Tables:
    way_mask: list = field(default_factory=lambda: [0] * WAYS)
    way_sources: list = field(default_factory=lambda: [0] * WAYS)
    banks: list = field(default_factory=lambda: [[0] * 256 for _ in range(WAYS)])
    config: list = field(default_factory=lambda: [0] * RULES)
    state: list = field(default_factory=lambda: [0] * RULES)

    def writes(self):
        """Register and table writes that program this content onto a cleared block."""
        out = []
        for way in range(WAYS):
            out.append((reg_way_mask(way), self.way_mask[way]))
            out.append((reg_way_sources(way), self.way_sources[way]))
        for way in range(WAYS):
            for index, entry in enumerate(self.banks[way]):
                if entry:
                    out.append((filter_address(way, index), entry))
        for rule, word in enumerate(self.config):
            if word:
                out.append((config_address(rule), word))
        for rule, word in enumerate(self.state):
            if word:
                out.append((state_address(rule), word))
        return out

    def add_entry(self, way, ident, rule):
        masked = ident & self.way_mask[way]
        index = way_index(masked)
        self.banks[way][index] = filter_entry(rule, masked)
        return filter_address(way, index), self.banks[way][index]

    def lookup(self, message):
        for way in range(WAYS):
            masked = message.id & self.way_mask[way]
            entry = self.banks[way][way_index(masked)]
            sources = self.way_sources[way]
            format_bit = 17 if message.ide else 16
            if (entry >> 31 and (entry & 0x1FFFFF) == way_tag(masked)
                    and (sources >> message.source) & 1 and (sources >> format_bit) & 1):
                return (entry >> 21) & 0x3FF
        return None


def config_word(dest, min_cycle=0, deadline=0, burst=0, interval=0):
    return dest | (min_cycle << 9) | (deadline << 17) | (burst << 25) | (interval << 28)


def config_fields(word):
    return (word & 0x1FF, (word >> 9) & 0xFF, (word >> 17) & 0xFF, (word >> 25) & 0x7,
            (word >> 28) & 0xF)


def state_word(last=0, tat=0, misses=0, armed=0):
    return last | (tat << 13) | (misses << 26) | (armed << 31)


def state_fields(word):
    return word & 0x1FFF, (word >> 13) & 0x1FFF, (word >> 26) & 0x1F, word >> 31


# Supervision

def supervise(config, state, source, now):
    """Decision for one header: (reason, destinations, new state, miss counted)."""
    dest, min_cycle, deadline, burst, interval = config_fields(config)
    last, tat, misses, armed = state_fields(state)

    # a miss found on arrival is counted as the sweeper would, and stays in every outcome
    missed = bool(deadline) and time_diff(now, last) >= deadline
    if missed:
        misses = min(misses + 1, 31)
        last = now
        armed = 0
        state = state_word(last, tat, misses, armed)

    if source < CAN_CHANNELS:
        dest &= ~(1 << source)
    if dest == 0:
        return DROP_RULE, 0, state, missed
    if armed and min_cycle and time_diff(now, last) < min_cycle:
        return DROP_EARLY, 0, state, missed
    ahead = time_diff(tat, now)
    if interval and ahead < HALF_TIME and ahead > burst * interval:
        return DROP_RATE, 0, state, missed
    last = now
    if min_cycle:
        armed = 1
    if interval:
        base = tat if ahead < HALF_TIME else now
        tat = (base + interval) % TIME_MOD
    return FORWARDED, dest, state_word(last, tat, misses, armed), missed


def sweep(config, state, now):
    """One sweeper visit: (new state, miss counted)."""
    _, min_cycle, deadline, _, interval = config_fields(config)
    last, tat, misses, armed = state_fields(state)
    if time_diff(now, last) >= min_cycle:
        armed = 0
    if interval and time_diff(tat, now) >= HALF_TIME:
        tat = now
    missed = False
    if deadline and time_diff(now, last) >= deadline:
        misses = min(misses + 1, 31)
        last = now
        armed = 0
        missed = True
    return state_word(last, tat, misses, armed), missed


# Buffers and queues

@dataclass
class Copy:
    message: Message
    rule: int
    order: int


class Buffer:
    """Caps, CAN queues and the switch FIFO at descriptor level.

    A copy counts against its cap from insertion until its transmitter has read it out, or
    until it is evicted, so the caps bound the slots that the destinations hold (this is what
    leaves 8 slots free for reception). Copies are inserted in release order.
    """

    def __init__(self, queue_depth=QUEUE_DEPTH):
        self.queue_depth = queue_depth
        self.queues = [[] for _ in range(CAN_CHANNELS)]
        self.in_flight = [[] for _ in range(CAN_CHANNELS)]
        self.switch = []
        self.switch_in_flight = []
        self.counters = [0] * COUNTERS
        self.order = 0

    def can_held(self, channel):
        return len(self.queues[channel]) + len(self.in_flight[channel])

    def shared_used(self):
        return sum(max(0, self.can_held(k) - QUEUE_RESERVED) for k in range(CAN_CHANNELS))

    def switch_held(self):
        return len(self.switch) + len(self.switch_in_flight)

    def slots_held(self):
        """Payload slots held by the destinations: one a message, whatever its copies."""
        copies = self.switch + self.switch_in_flight
        for channel in range(CAN_CHANNELS):
            copies += self.queues[channel] + self.in_flight[channel]
        return len({copy.order for copy in copies if copy.message.length})

    def release(self, message, rule, dest):
        self.order += 1
        for channel in range(CAN_CHANNELS):
            if (dest >> channel) & 1:
                self._insert_can(channel, Copy(message, rule, self.order))
        if (dest >> DEST_SWITCH) & 1:
            if self.switch_held() < SWITCH_DEPTH:
                self.switch.append(Copy(message, rule, self.order))
            else:
                self.counters[DROP_CAP] += 1

    def _insert_can(self, channel, copy):
        queue = self.queues[channel]
        key = copy.message.key()
        if len(queue) >= self.queue_depth:
            if key < queue[-1].message.key():
                queue.pop()
                self.counters[DROP_QUEUE] += 1
                self._sorted_insert(queue, copy)
            else:
                self.counters[DROP_QUEUE] += 1
            return
        if self.can_held(channel) >= QUEUE_RESERVED and self.shared_used() >= CAN_SHARED_PLACES:
            self.counters[DROP_CAP] += 1
            return
        self._sorted_insert(queue, copy)

    @staticmethod
    def _sorted_insert(queue, copy):
        key = copy.message.key()
        position = len(queue)
        while position > 0 and queue[position - 1].message.key() > key:
            position -= 1
        queue.insert(position, copy)

    def take_can(self, channel):
        """The transmitter takes the head of the queue."""
        copy = self.queues[channel].pop(0)
        self.in_flight[channel].append(copy)
        return copy

    def finish_can(self, channel):
        copy = self.in_flight[channel].pop(0)
        self.counters[CAN_TX_SENT + channel] += 1
        return copy

    def take_switch(self):
        copy = self.switch.pop(0)
        self.switch_in_flight.append(copy)
        return copy

    def finish_switch(self):
        copy = self.switch_in_flight.pop(0)
        self.counters[SWITCH_SENT] += 1
        return copy

    def drain(self):
        """Transmit everything left, in the order each transmitter sends."""
        sent = {d: [] for d in range(CAN_CHANNELS + 1)}
        for channel in range(CAN_CHANNELS):
            while self.in_flight[channel]:
                sent[channel].append(self.finish_can(channel))
            while self.queues[channel]:
                self.take_can(channel)
                sent[channel].append(self.finish_can(channel))
        while self.switch_in_flight:
            sent[DEST_SWITCH].append(self.finish_switch())
        while self.switch:
            self.take_switch()
            sent[DEST_SWITCH].append(self.finish_switch())
        return sent


# Receive clock stops

CORE_PERIOD_NS = 13.333
STOP_DECLARED_CYCLES = (8, 14)
FINISH_EDGES = 1


def eth_stop_truncates(length, sent, edges, pair_ns=0):
    """Whether a receive clock that stops with a frame of length bytes truncates it.

    The MAC has sent the first sent bytes, and the clock gives edges more rising edges after
    the one that samples the last of them. pair_ns places one further edge that long after the
    last one while the clock is stopped. None where the outcome is left open.
    """
    if sent < length:
        return True

    # The single edge counts when it comes before the stop can be declared, and not at all
    # when it comes after. In between, it decides the outcome only for a frame that still
    # waits for an edge.
    if pair_ns:
        earliest, latest = (cycles * CORE_PERIOD_NS for cycles in STOP_DECLARED_CYCLES)
        if pair_ns < earliest:
            edges += 1
        elif pair_ns <= latest and edges < FINISH_EDGES:
            return None

    # The port has finished unpacking a frame once one edge has followed its tlast beat.
    return edges < FINISH_EDGES


# Block at message level

class Gateway:
    """Decisions and buffering of a sequence of headers in grant order."""

    def __init__(self, tables=None, queue_depth=QUEUE_DEPTH, drained=True):
        self.tables = tables if tables is not None else Tables()
        self.buffer = Buffer(queue_depth)
        self.counters = self.buffer.counters
        self.irq_status = 0
        self.drained = drained

    def decide(self, message, now):
        """One granted header: returns (reason, rule, dest)."""
        self.counters[RX_MESSAGES + message.source] += 1
        rule = self.tables.lookup(message)
        if rule is None:
            self.counters[DROP_NO_RULE] += 1
            return DROP_NO_RULE, None, 0
        reason, dest, state, missed = supervise(self.tables.config[rule],
                                                self.tables.state[rule], message.source, now)
        self.tables.state[rule] = state
        self.counters[reason] += 1
        if missed:
            self.counters[DEADLINE_MISSES] += 1
            self.irq_status |= 1
        return reason, rule, dest

    def receive(self, message, now, hold=None):
        """Decide and release one message; with a hold list, release waits for the frame."""
        reason, rule, dest = self.decide(message, now)
        if dest:
            if hold is None:
                self.release(message, rule, dest)
            else:
                hold.append((message, rule, dest))
        return reason, rule, dest

    def release(self, message, rule, dest):
        """With drained set, traffic is light enough that every copy is sent at once."""
        if self.drained:
            for channel in range(CAN_CHANNELS):
                if (dest >> channel) & 1:
                    self.counters[CAN_TX_SENT + channel] += 1
            if (dest >> DEST_SWITCH) & 1:
                self.counters[SWITCH_SENT] += 1
            return
        before = self.counters[DROP_CAP] + self.counters[DROP_QUEUE]
        self.buffer.release(message, rule, dest)
        if self.counters[DROP_CAP] + self.counters[DROP_QUEUE] != before:
            self.irq_status |= 8

    def receive_can(self, words, channel, now):
        """One CAN receive word sequence: returns (reason, rule, dest), reason None if dropped
        before its header."""
        check = can_receive_check(words)
        if check == CAN_BAD_HEADER:
            self.counters[CAN_MALFORMED + channel] += 1
            return None, None, 0
        header = can_receive_header(words, channel)
        if check == CAN_BAD_PAYLOAD:
            reason, rule, _ = self.decide(header, now)
            self.counters[CAN_MALFORMED + channel] += 1
            return reason, rule, 0
        return self.receive(header, now)

    def receive_frame(self, frame, port, udp_port, now, tuser=0, cut=False):
        """One Ethernet frame through the unpacker, the decisions and the hold list."""
        source = SOURCE_ETH[port]
        unpacked = unpack(frame, udp_port, source)
        self.counters[ETH_MALFORMED + port] += unpacked.malformed
        hold = []
        for message in unpacked.messages:
            self.receive(message, now, hold)
        if cut:
            self.counters[ETH_TRUNCATED + port] += 1
            self.irq_status |= 2 << port
        elif tuser or unpacked.cut:
            self.counters[ETH_BAD_FRAME + port] += 1
        elif len(hold) > HOLD_DEPTH:
            self.counters[ETH_OVERRUN + port] += 1
        else:
            for held in hold:
                self.release(*held)
        return unpacked

    def sweep_all(self, now):
        """Every rule visited once by the sweeper at time now."""
        for rule in range(RULES):
            state, missed = sweep(self.tables.config[rule], self.tables.state[rule], now)
            self.tables.state[rule] = state
            if missed:
                self.counters[DEADLINE_MISSES] += 1
                self.irq_status |= 1
