#!/usr/bin/env python3
"""Writes the testbench scripts tests/cases/NAME.hex from the reference model."""

import os
import random
from dataclasses import replace
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import gfw_model as gm  # noqa: E402

OP_AHB_WRITE = 0x01
OP_AHB_READ = 0x02
OP_AHB_SIZED = 0x03
OP_WAIT = 0x04
OP_CAN_SEND = 0x05
OP_ETH_SEND = 0x06
OP_ETH_PAUSE = 0x07
OP_EXPECT = 0x08
OP_WAIT_IDLE = 0x09
OP_CHECK = 0x0A
OP_CAN_READY = 0x0B
OP_SW_READY = 0x0C
OP_RESET = 0x0D
OP_WAIT_INIT = 0x0E
OP_MARK = 0x0F
OP_CAN_REPEAT = 0x10
OP_END = 0x11
OP_QCHANNEL = 0x12
OP_AHB_POLL = 0x14
OP_QCHANNEL_CHECK = 0x15
OP_SCRAMBLE = 0x16
OP_RESET_CAN = 0x17
OP_AHB_SAVE = 0x18
OP_AHB_DIFF = 0x19
OP_SYNC_TICK = 0x1A
OP_WAIT_TICK = 0x1B
OP_RESET_AHB = 0x1C
OP_RESET_ETH = 0x1D
OP_AHB_WRITE_TIMED = 0x1E
OP_SETUP = 0x20
OP_AHB_SUM = 0x21
OP_IRQ = 0x22
OP_CAN_VALID = 0x23
OP_WORD_GAP = 0x24
OP_RESET_QCHANNEL = 0x25

ALL_SOURCES = 0x3FF
STANDARD = 1 << 16
EXTENDED = 1 << 17
BOTH_FORMATS = STANDARD | EXTENDED
RESET_MIN_NS = 100
WORD_GAP_CYCLES = 24
FIRST_BEAT_SWEEP = 12
FIRST_BEAT_WHOLE = 6
RELEASE_SWEEP_START = 56
RELEASE_SWEEP = 16
RELEASE_SWEEP_WHOLE = 68


class Script:
    """Command words of one run."""

    def __init__(self, name, watchdog_us, seed):
        self.name = name
        self.words = []
        self.rng = random.Random(seed)
        self.command(OP_SETUP, 0, watchdog_us, seed)

    def command(self, op, low=0, *words):
        self.words.append((op << 24) | low)
        self.words.extend(w & 0xFFFFFFFF for w in words)

    def expectations(self, packets):
        self.words.append(len(packets))
        for dest, words, *flags in packets:
            optional = 1 if "optional" in flags else 0
            ordered = 1 if "ordered" in flags else 0
            self.words.append((optional << 31) | (ordered << 30) | (len(words) << 8) | dest)
            self.words.extend(words)

    # AHB
    def write(self, address, data):
        self.command(OP_AHB_WRITE, 0, address, data)

    def read(self, address, expected=0, mask=0xFFFFFFFF, immediate=False):
        self.command(OP_AHB_READ, 0x100 if immediate else 0, address, expected, mask)

    def sized(self, address, size, write, data=0, error=False, expected=0, mask=0):
        low = (int(error) << 9) | (int(write) << 8) | size
        self.command(OP_AHB_SIZED, low, address, data, expected, mask)

    def poll(self, address, expected, mask, limit=200):
        self.command(OP_AHB_POLL, 0, address, expected, mask, limit)

    def save(self, slot, address):
        self.command(OP_AHB_SAVE, slot, address)

    def diff(self, slot, address, low, high):
        self.command(OP_AHB_DIFF, slot, address, low, high)

    def total(self, addresses, expected):
        self.command(OP_AHB_SUM, len(addresses), *addresses, expected)

    def write_timed(self, address, data, limit):
        self.command(OP_AHB_WRITE_TIMED, 0, address, data, limit)

    def counter(self, index, expected):
        self.read(gm.counter_address(index), expected)

    def counters(self, model_counters, indices):
        for index in indices:
            self.counter(index, model_counters[index])

    # traffic
    def can_send(self, channel, message_words, packets=(), gap=0):
        self.command(OP_CAN_SEND, (channel << 16) | gap, len(message_words), *message_words)
        self.expectations(list(packets))

    def can_repeat(self, channel, message_words, count):
        self.command(OP_CAN_REPEAT, (channel << 16) | count, len(message_words), *message_words)
        self.expectations([])

    def eth_send(self, port, frame, packets=(), tuser=False, gap=12, stop_after=0, stop_ps=0,
                 edges=None):
        """With edges, the clock stops after exactly that many rising edges past byte
        stop_after; without, at a random phase that may add one."""
        stop = stop_after
        if edges is not None:
            stop |= (1 << 31) | (edges << 24)
        self.command(OP_ETH_SEND, (port << 16) | gap, len(frame) | (int(tuser) << 16),
                     stop, stop_ps)
        padded = frame + bytes((-len(frame)) % 4)
        self.words.extend(int.from_bytes(padded[i:i + 4], "little")
                          for i in range(0, len(padded), 4))
        self.expectations(list(packets))

    def eth_pause(self, port, cycles, stop_ps=0):
        self.command(OP_ETH_PAUSE, port << 16, cycles, stop_ps)

    def expect(self, packets):
        self.command(OP_EXPECT)
        self.expectations(list(packets))

    # timing, checks and control
    def wait(self, cycles):
        self.command(OP_WAIT, cycles)

    def wait_idle(self, quiet=300):
        self.command(OP_WAIT_IDLE, quiet)

    def check(self, subset=False, source_order=True, clear_only=False):
        self.command(OP_CHECK, int(subset) | (int(source_order) << 1) | (int(clear_only) << 2))

    def can_ready(self, hold_mask=0, random_ready=False):
        self.command(OP_CAN_READY, hold_mask | (int(random_ready) << 8))

    def sw_ready(self, hold=False, random_ready=False):
        self.command(OP_SW_READY, int(hold) | (int(random_ready) << 1))

    def can_valid(self, mask, expected):
        self.command(OP_CAN_VALID, (expected << 8) | mask)

    def word_gap_limit(self, cycles):
        self.command(OP_WORD_GAP, cycles)

    def reset(self, length_ns=RESET_MIN_NS, delay_ps=0):
        self.command(OP_RESET, 0, delay_ps, length_ns)

    def reset_can(self, channel, offset, transmit=False, length_ns=RESET_MIN_NS, delay_ps=3000):
        self.command(OP_RESET_CAN, (int(transmit) << 20) | (channel << 16) | offset, delay_ps,
                     length_ns)

    def reset_ahb(self, offset, write, address, data, length_ns=RESET_MIN_NS, delay_ps=4000):
        self.command(OP_RESET_AHB, (int(write) << 8) | offset, address, data, delay_ps,
                     length_ns)

    def reset_qchannel(self, offset, wake=False, length_ns=RESET_MIN_NS, delay_ps=3000):
        self.command(OP_RESET_QCHANNEL, (int(wake) << 8) | offset, delay_ps, length_ns)

    def reset_eth(self, port, beats, length_ns=RESET_MIN_NS, delay_ps=5000):
        self.command(OP_RESET_ETH, (port << 16) | beats, delay_ps, length_ns)

    def disable_eth(self, port, beats, ctrl, delay_ps=5000):
        self.command(OP_RESET_ETH, (1 << 23) | (port << 16) | beats, delay_ps, ctrl)

    def scramble(self, cycles):
        self.command(OP_SCRAMBLE, cycles)

    def wait_init(self):
        self.command(OP_WAIT_INIT)

    def mark(self, end, min_cycles=0, min_rate_milli=0):
        self.command(OP_MARK, int(end), min_cycles, min_rate_milli)

    def qchannel(self, mode, channel=0):
        self.command(OP_QCHANNEL, (channel << 8) | mode)

    def qchannel_check(self, minimum):
        self.command(OP_QCHANNEL_CHECK, minimum)

    def sync_tick(self, target, cycles_per_tick):
        self.command(OP_SYNC_TICK, target, cycles_per_tick)

    def wait_tick(self, tick, offset):
        self.command(OP_WAIT_TICK, tick, offset)

    def irq(self, level):
        self.command(OP_IRQ, int(level))

    def end(self, cycle_limit=0):
        self.command(OP_END, cycle_limit)

    def save_file(self, directory):
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// Generated by tests/cases/gen_cases.py from model/gfw_model.py; "
                      "do not edit\n")
            for word in self.words:
                out.write("%08x\n" % word)
        return path


# Helpers

def can_message(channel, ident, payload=b"", ide=1, fdf=1, brs=0):
    return gm.Message(ide=ide, fdf=fdf, brs=brs, id=ident, payload=bytes(payload), source=channel)


def packets_for(message, rule, dest, *flags):
    out = []
    for channel in range(gm.CAN_CHANNELS):
        if (dest >> channel) & 1:
            out.append((channel, gm.can_stream_words(message)) + flags)
    if (dest >> gm.DEST_SWITCH) & 1:
        out.append((gm.DEST_SWITCH, gm.switch_packet_words(message, rule)) + flags)
    return out


def random_payload(rng, low=0, high=64):
    return bytes(rng.randrange(256) for _ in range(rng.randint(low, high)))


def start(script, tables, reset_ns=200, udp_port=0, ports=0, tick_divider=None, prime=True):
    """Reset, table clear and programming; ports enabled with their boundary flags set."""
    script.reset(reset_ns)
    script.wait_init()
    script.read(gm.REG_ID, gm.ID_VALUE)
    for address, data in tables.writes():
        script.write(address, data)
    if udp_port:
        script.write(gm.REG_UDP_PORT, udp_port)
    if tick_divider is not None:
        script.write(gm.REG_TICK_DIVIDER, tick_divider)
    if ports:
        # A short frame while the port is still held sets its frame-boundary flag, whatever
        # the flag's reset value.
        if prime:
            for port in (0, 1):
                if (ports >> port) & 1:
                    script.eth_send(port, bytes(20), gap=2)
            script.wait(300)
        script.write(gm.REG_CTRL, ports)
        script.poll(gm.REG_STATUS, ports << 1, ports << 1)


def catch_all(tables, way, sources, rule, formats=BOTH_FORMATS):
    tables.way_mask[way] = 0
    tables.way_sources[way] = sources | formats
    tables.banks[way][0] = gm.filter_entry(rule, 0)


# filter

def case_filter():
    s = Script("filter", watchdog_us=400, seed=11)
    rng = s.rng
    t = gm.Tables()
    t.way_mask[0] = 0x1FFFFFFF
    t.way_sources[0] = 0b1100000111 | STANDARD
    t.way_mask[1] = 0x1FFFFFFF
    t.way_sources[1] = 0b1111111000 | BOTH_FORMATS
    t.way_mask[2] = 0x1FFFFF00
    t.way_sources[2] = ALL_SOURCES | EXTENDED
    t.way_mask[3] = 0
    t.way_sources[3] = (1 << 7) | (1 << 9) | BOTH_FORMATS

    rules = {
        "std123": (10, gm.config_word(1 << 8)),
        "src3": (11, gm.config_word((1 << 8) | (1 << 6))),
        "exact": (300, gm.config_word(1 << 4)),
        "range": (700, gm.config_word((1 << 8) | (1 << 2))),
        "catch": (1023, gm.config_word(1 << 8)),
        "echo": (512, gm.config_word((1 << 1) | (1 << 2) | (1 << 8))),
        "self": (513, gm.config_word(1 << 4)),
        "empty": (514, gm.config_word(0)),
    }
    for rule, word in rules.values():
        t.config[rule] = word
    t.add_entry(0, 0x123, rules["std123"][0])
    t.add_entry(0, 0x100, rules["std123"][0])
    t.add_entry(1, 0x100, rules["src3"][0])
    t.add_entry(1, 0x123, rules["src3"][0])
    t.add_entry(1, 0x12345677, rules["exact"][0])
    t.add_entry(2, 0x12345600, rules["range"][0])
    t.add_entry(0, 0x555, rules["echo"][0])
    t.add_entry(1, 0x556, rules["self"][0])
    t.add_entry(1, 0x557, rules["empty"][0])
    t.add_entry(3, 0, rules["catch"][0])

    # an identifier with the index of 0x1ABCDE00 in way 2 but another tag
    colliding = 0x1ABCDE00 ^ 0x00010100
    assert gm.way_index(colliding & t.way_mask[2]) == gm.way_index(0x1ABCDE00)
    t.add_entry(2, 0x1ABCDE00, rules["range"][0])

    start(s, t, ports=0b11)
    gw = gm.Gateway(t)

    # every table word written reads back, and a write clears a counter
    for address, data in t.writes():
        s.read(address, data)
    s.write(gm.counter_address(gm.RX_MESSAGES), 0)
    s.write(gm.counter_address(gm.DROP_NO_RULE), 0xFFFFFFFF)
    s.counter(gm.DROP_NO_RULE, 0)

    cases = [
        (0, 0, 0x123),          # standard 0x123 from CAN 0: way 0
        (0, 1, 0x123),          # extended 0x00000123 from CAN 0: no way takes it
        (4, 1, 0x123),          # extended 0x123 from CAN 4: way 1
        (4, 0, 0x123),          # standard 0x123 from CAN 4: way 1
        (0, 0, 0x100),          # one identifier from two sources to two rules
        (3, 0, 0x100),
        (5, 1, 0x12345677),     # way 1 wins over way 2
        (5, 1, 0x12345679),     # way 2 by its mask
        (0, 1, 0x123456FF),
        (6, 1, 0x12345700),     # outside the masked range
        (7, 0, 0x7FF),          # way 3 catches CAN 7
        (7, 1, 0x12345601),     # way 2 before way 3
        (6, 0, 0x7FF),          # CAN 6 is not in way 3's set
        (1, 0, 0x555),          # echo: CAN 1 goes to CAN 2 and the switch only
        (2, 0, 0x555),
        (3, 0, 0x555),
        (4, 0, 0x556),          # the rule's only destination is the sender
        (5, 0, 0x557),          # empty destination set
        (5, 1, 0x1ABCDE00),
        (5, 1, colliding),      # same index, other tag
        (2, 1, 0x1ABCDE42),
    ]
    for _ in range(3):
        for channel, ide, ident in cases:
            message = can_message(channel, ident, random_payload(rng, 0, 12), ide=ide,
                                  fdf=rng.randint(0, 1), brs=rng.randint(0, 1))
            reason, rule, dest = gw.receive(message, 0)
            s.can_send(channel, gm.can_stream_words(message), packets_for(message, rule, dest),
                       gap=rng.randint(0, 20))

    # Ethernet sources in the source sets
    for port in (0, 1):
        messages = [gm.Message(ide=0, fdf=0, brs=0, id=0x123, payload=b"\x11\x22", source=8 + port),
                    gm.Message(ide=1, fdf=1, brs=1, id=0x12345611, payload=b"abcdefgh",
                               source=8 + port),
                    gm.Message(ide=0, fdf=1, brs=0, id=0x444, payload=b"", source=8 + port)]
        frame = gm.ethernet_frame(0x22F0, gm.ntscf(b"".join(
            gm.acf_can(message, brief=index % 2 == 1) for index, message in enumerate(messages))))
        hold = []
        for message in messages:
            gw.receive(message, 0, hold)
        packets = []
        for held in hold:
            packets += packets_for(*held)
            gw.release(*held)
        s.eth_send(port, frame, packets)
    s.wait_idle()
    s.check()
    s.counters(gw.counters, list(range(0, 15)) + [27] + list(range(28, 36)))

    # A table write to a word that a flood looks up every cycle. The flood hits rule 514
    # (empty destinations) through way 2; the entry is then cleared, later restored, and the
    # rule finally given a destination.
    flood = gm.Message(ide=1, fdf=0, brs=0, id=0x1ABCDE77, source=0)
    entry_address, entry = gm.filter_address(2, gm.way_index(0x1ABCDE00)), \
        gm.filter_entry(514, 0x1ABCDE00)
    s.write(entry_address, entry)
    count = 500
    for channel in range(8):
        s.can_repeat(channel, gm.can_stream_words(flood), count)
    s.wait(300)
    s.save(0, gm.counter_address(gm.DROP_RULE))
    s.save(1, gm.counter_address(gm.DROP_NO_RULE))
    s.write_timed(entry_address, 0, 300)
    s.save(2, gm.counter_address(gm.DROP_RULE))
    s.wait(400)
    # decisions made after the write's read-back see the cleared entry
    s.diff(2, gm.counter_address(gm.DROP_RULE), 0, 8)
    s.diff(1, gm.counter_address(gm.DROP_NO_RULE), 200, 4000)
    s.write_timed(entry_address, entry, 300)
    s.save(3, gm.counter_address(gm.DROP_RULE))
    s.save(4, gm.counter_address(gm.FORWARDED))
    s.wait(300)
    s.diff(3, gm.counter_address(gm.DROP_RULE), 150, 4000)
    s.write_timed(gm.config_address(514), gm.config_word(1 << 8), 300)
    s.save(5, gm.counter_address(gm.DROP_RULE))
    s.wait(300)
    s.diff(5, gm.counter_address(gm.DROP_RULE), 0, 8)
    s.diff(4, gm.counter_address(gm.FORWARDED), 150, 4000)
    s.wait_idle()
    s.check(clear_only=True)
    before = [gw.counters[gm.RX_MESSAGES + k] for k in range(8)]
    for channel in range(8):
        s.counter(gm.RX_MESSAGES + channel, before[channel] + count)
    s.total([gm.counter_address(i) for i in (gm.FORWARDED, gm.DROP_NO_RULE, gm.DROP_RULE,
                                             gm.DROP_EARLY, gm.DROP_RATE)],
             sum(gw.counters[i] for i in (gm.FORWARDED, gm.DROP_NO_RULE, gm.DROP_RULE)) + 8 * count)
    s.end()
    return s


# formats

def case_formats():
    s = Script("formats", watchdog_us=600, seed=23)
    rng = s.rng
    udp_port = 0x3456
    t = gm.Tables()
    catch_all(t, 1, 1 << 8, 40)
    catch_all(t, 2, 1 << 9, 41)
    catch_all(t, 3, 0xFF, 42)
    t.config[40] = gm.config_word((1 << 8) | (1 << 3))
    t.config[41] = gm.config_word((1 << 8) | (1 << 5))
    t.config[42] = gm.config_word(1 << 8)
    # Way 0: one CAN identifier to a rule with a cycle time far longer than the run, and the
    # messages of the frames that fill a hold list to the switch alone, because eight copies
    # at once overflow a CAN queue of six.
    t.way_mask[0] = 0x1FFFFFFF
    t.way_sources[0] = ALL_SOURCES | BOTH_FORMATS
    t.add_entry(0, 0x4A0, 43)
    t.config[43] = gm.config_word((1 << 8) | (1 << 5), min_cycle=255)
    hold_fill = {0: [0x10E0 + n for n in range(8)], 1: [0x20C0 + n for n in range(8)]}
    for ident in hold_fill[0] + hold_fill[1]:
        assert not t.banks[0][gm.way_index(ident)]
        t.add_entry(0, ident, 44)
    t.config[44] = gm.config_word(1 << 8)
    start(s, t, udp_port=udp_port, ports=0b11)
    s.sw_ready(random_ready=True)
    gw = gm.Gateway(t)

    def frame_packets(port, frame, tuser=False):
        before = list(gw.counters)
        out = []
        saved = gw.release
        released = []
        gw.release = lambda m, r, d: released.append((m, r, d))
        gw.receive_frame(frame, port, udp_port, 0, tuser=tuser)
        gw.release = saved
        for held in released:
            out += packets_for(*held)
            gw.release(*held)
        return out, [a - b for a, b in zip(gw.counters, before)]

    def send_frame(port, frame, tuser=False):
        packets, _ = frame_packets(port, frame, tuser)
        s.eth_send(port, frame, packets, tuser=tuser)

    def message(ident, length, ide=1, fdf=1, brs=0):
        return gm.Message(ide=ide, fdf=fdf, brs=brs, id=ident,
                          payload=bytes(rng.randrange(256) for _ in range(length)))

    for port in (0, 1):
        base = 0x100 * (port + 1)
        # NTSCF with ACF CAN, every length remainder and flag
        acf = b"".join(gm.acf_can(message(base + n, length, ide=n % 2, fdf=(n >> 1) % 2,
                                          brs=(n >> 2) % 2))
                       for n, length in enumerate((0, 1, 2, 3, 5, 8)))
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(acf)))
        acf = b"".join(gm.acf_can(message(base + 0x10 + n, length), brief=True)
                       for n, length in enumerate((64, 7, 12, 0, 33)))
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(acf, sequence=5)))
        # TSCF, with an ACF message of another type in between
        acf = gm.acf_can(message(base + 0x20, 9)) + gm.acf_other(0x04, bytes(range(10))) + \
            gm.acf_can(message(base + 0x21, 4), brief=True)
        send_frame(port, gm.ethernet_frame(0x22F0, gm.tscf(acf)))
        # one VLAN tag
        acf = gm.acf_can(message(base + 0x30, 16, ide=0)) + gm.acf_can(message(base + 0x31, 1),
                                                                       brief=True)
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(acf), vlan=0x6005))
        # The bytes 0x81 0x00 anywhere in the addresses are no VLAN tag, and a frame with a
        # second tag after the first is skipped.
        addresses = [(0x810000000001, 0x020000000001), (0x018100000001, 0x020000000001),
                     (0x010081000001, 0x020000000001), (0x010000810001, 0x020000000001),
                     (0x010000008100, 0x020000000001), (0x010000000081, 0x000000000001),
                     (0x01005E000001, 0x810000000001), (0x01005E000001, 0x028100000001),
                     (0x01005E000001, 0x020081000001), (0x01005E000001, 0x020000810001),
                     (0x01005E000001, 0x020000008100)]
        for n, (destination, source) in enumerate(addresses):
            if n % 3 == 2:
                pdus = [gm.pdu(base + 0xD0 + n, bytes(rng.randrange(256) for _ in range(n)))]
                body, ethertype = gm.ipv4_udp(pdus, udp_port), 0x0800
            else:
                acf = gm.acf_can(message(base + 0xD0 + n, n + 1), brief=n % 2 == 1)
                body, ethertype = gm.ntscf(acf), 0x22F0
            send_frame(port, gm.ethernet_frame(ethertype, body, destination=destination,
                                               source=source))
        acf = gm.acf_can(message(base + 0xDF, 4))
        send_frame(port, gm.mac_header(0x8100, vlan=0x0007) + bytes([0x00, 0x09, 0x22, 0xF0]) +
                   gm.ntscf(acf) + bytes(20))
        # a trailing pad after the container is ignored
        acf = gm.acf_can(message(base + 0x32, 6), brief=True)
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(acf)) + bytes(30))
        # IPv4/UDP with PDUs of every alignment
        pdus = [gm.pdu(base + 0x40 + n, bytes(rng.randrange(256) for _ in range(length)))
                for n, length in enumerate((0, 3, 64, 1, 2, 13))]
        send_frame(port, gm.ethernet_frame(0x0800, gm.ipv4_udp(pdus, udp_port)))
        pdus = [gm.pdu(0x1FFFFFFF, b"\x01\x02\x03"), gm.pdu(base + 0x48, bytes(range(7)))]
        send_frame(port, gm.ethernet_frame(0x0800, gm.ipv4_udp(pdus, udp_port), vlan=0x0020))

        # malformed messages: oversize, remote, identifier above 29 bits, runs past its
        # container; the messages around them still pass
        acf = gm.acf_can(message(base + 0x50, 4)) + \
            gm.acf_can(gm.Message(1, 1, 0, base + 0x51, bytes(68))) + \
            gm.acf_can(message(base + 0x52, 2), rtr=1) + \
            gm.acf_can(message(base + 0x53, 8), brief=True)
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(acf)))
        acf = gm.acf_can(message(base + 0x54, 4), brief=True) + \
            gm.acf_can(message(base + 0x55, 12), brief=True, length_quadlets=9)
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(acf)))
        pdus = [gm.pdu(base + 0x60, bytes(5)), gm.pdu(0x20000000, bytes(4)),
                gm.pdu(base + 0x61, bytes(65)), gm.pdu(base + 0x62, bytes(6))]
        send_frame(port, gm.ethernet_frame(0x0800, gm.ipv4_udp(pdus, udp_port)))
        pdus = [gm.pdu(base + 0x63, bytes(6)), gm.pdu(base + 0x64, bytes(8), length=20)]
        send_frame(port, gm.ethernet_frame(0x0800, gm.ipv4_udp(pdus, udp_port)))

        # frames skipped whole and not counted
        pdus = [gm.pdu(base + 0x70, bytes(4))]
        send_frame(port, gm.ethernet_frame(0x0800, gm.ipv4_udp(pdus, udp_port + 1)))
        send_frame(port, gm.ethernet_frame(0x0800, gm.ipv4_udp(pdus, udp_port, ihl=6)))
        send_frame(port, gm.ethernet_frame(0x0800, gm.ipv4_udp(pdus, udp_port, protocol=6)))
        send_frame(port, gm.ethernet_frame(0x0800, gm.ipv4_udp(pdus, udp_port, fragment=0x2000)))
        send_frame(port, gm.ethernet_frame(0x0800, gm.ipv4_udp(pdus, udp_port, fragment=0x0010)))
        send_frame(port, gm.ethernet_frame(0x86DD, bytes(60)))
        body = bytearray(gm.ntscf(gm.acf_can(message(base + 0x71, 4))))
        body[0] = 0x83
        send_frame(port, gm.ethernet_frame(0x22F0, bytes(body)))

        # lengths at the edges: an empty container, a standard identifier wider than 11 bits,
        # an ACF message shorter than its header, a zero-length ACF message (which ends the
        # container), one spare byte after the messages, and a tail shorter than a PDU header
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(b"", data_length=0)))
        acf = gm.acf_can(gm.Message(0, 0, 0, 0x12345, bytes(3)), brief=True) + \
            gm.acf_can(message(base + 0xC0, 2), brief=True)
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(acf)))
        acf = gm.acf_can(message(base + 0xC1, 8), length_quadlets=3)[:12] + \
            gm.acf_can(message(base + 0xC2, 1))
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(acf)))
        acf = gm.acf_can(message(base + 0xC3, 5), brief=True) + bytes(4) + \
            gm.acf_can(message(base + 0xC4, 6), brief=True)
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(acf)))
        acf = gm.acf_can(message(base + 0xC5, 7), brief=True) + b"\x5A"
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(acf)))
        # an ACF CAN header that the container ends in is malformed
        acf = gm.acf_can(message(base + 0xC7, 2), brief=True) + bytes([0x04, 0x04, 0x00])
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(acf)))
        acf = gm.acf_can(message(base + 0xC8, 3), brief=True) + bytes([0x04, 0x04])
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(acf)))
        pdus = [gm.pdu(base + 0xC6, bytes(range(9))), bytes(5)]
        send_frame(port, gm.ethernet_frame(0x0800, gm.ipv4_udp(pdus, udp_port)))
        # tuser on a frame that is skipped still counts as a bad frame
        send_frame(port, gm.ethernet_frame(0x88B5, bytes(50)), tuser=True)

        # frame hold: three messages and tuser forward none of them
        acf = b"".join(gm.acf_can(message(base + 0x80 + n, 4 * n), brief=True) for n in range(3))
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(acf)), tuser=True)
        # eight forwarded messages fit the hold list, nine overrun it
        acf = b"".join(gm.acf_can(message(ident, n % 3), brief=True)
                       for n, ident in enumerate(hold_fill[port]))
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(acf)))
        acf = b"".join(gm.acf_can(message(base + 0xA0 + n, 1), brief=True) for n in range(9))
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(acf)))
        # good frames right after the errors
        acf = gm.acf_can(message(base + 0xB0, 3))
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(acf)))
        acf = gm.acf_can(message(base + 0xB1, 5), brief=True)
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(acf)))

    # CAN receive formats: good and malformed messages on each channel. A misplaced last
    # inside the payload is decided and then dropped at release.
    for channel in range(8):
        good = can_message(channel, 0x200 + channel, bytes(range(channel * 3)), ide=channel % 2)
        reason, rule, dest = gw.receive(good, 0)
        s.can_send(channel, gm.can_stream_words(good), packets_for(good, rule, dest))
        header = good.word0()
        wide = (1 << (11 + 2 * channel)) | 0x123
        bad_words = [
            ([header, 65] + [0] * 17, gm.CAN_BAD_HEADER),                  # length above 64
            ([header, 0x100 | 4, 0], gm.CAN_BAD_HEADER),                   # bits 31:7 set
            ([header, 0, 0x22222222], gm.CAN_BAD_HEADER),                  # last late, length 0
            ([header], gm.CAN_BAD_HEADER),                                 # last on word 0
            ([wide, 2, 0x0000BEEF], gm.CAN_BAD_HEADER),                    # standard id too wide
            ([header, 8, 0x11111111], gm.CAN_BAD_PAYLOAD),                 # last one word early
            ([header, 12, 0x55555555], gm.CAN_BAD_PAYLOAD),                # last two words early
            ([header, 4, 0x33333333, 0x44444444], gm.CAN_BAD_PAYLOAD),     # last one word late
            ([header, 1, 0x66, 0x77, 0x88], gm.CAN_BAD_PAYLOAD),           # last two words late
        ]
        for words, kind in bad_words:
            assert gm.can_receive_check(words) == kind
            s.can_send(channel, words, gap=rng.randint(20, 60))
            gw.receive_can(words, channel, 0)
        again = can_message(channel, 0x300 + channel, bytes(range(5)), ide=1)
        reason, rule, dest = gw.receive(again, 0)
        s.can_send(channel, gm.can_stream_words(again), packets_for(again, rule, dest), gap=40)

    # A message with a misplaced last still arms its rule, so the next one is early.
    armed = can_message(1, 0x4A0, bytes(8), ide=0)
    words = gm.can_stream_words(armed)[:-1]
    assert gw.receive_can(words, 1, 0)[0] == gm.FORWARDED
    s.can_send(1, words, gap=40)
    early = can_message(1, 0x4A0, bytes(range(8)), ide=0)
    assert gw.receive(early, 0)[0] == gm.DROP_EARLY
    s.can_send(1, gm.can_stream_words(early), gap=40)

    # More such messages than there are slots: each one's slot must come back.
    for number in range(gm.SLOTS + 8):
        channel = number % 8
        cut = can_message(channel, 0x280 + number, random_payload(rng, 5, 64), ide=0)
        words = gm.can_stream_words(cut)
        words = words[:-1] if number % 2 else words + [0x0BAD0000 | number]
        gw.receive_can(words, channel, 0)
        s.can_send(channel, words)
    for channel in range(8):
        after = can_message(channel, 0x2F0 + channel, random_payload(rng, 60, 64), ide=1)
        reason, rule, dest = gw.receive(after, 0)
        s.can_send(channel, gm.can_stream_words(after), packets_for(after, rule, dest), gap=20)

    s.wait_idle(400)
    s.check()
    s.counters(gw.counters, list(range(14)) + [20, 21, 22, 23, 24, 25] + list(range(36, 44)))
    s.counter(gm.ETH_TRUNCATED, 0)
    s.counter(gm.ETH_TRUNCATED + 1, 0)
    s.counter(gm.DROP_CAP, 0)
    s.counter(gm.DROP_QUEUE, 0)

    # table accesses take whole words only, registers take bytes
    s.sized(gm.filter_address(1, 3), 0, True, 0xFF, error=True)
    s.sized(gm.config_address(7), 1, False, error=True)
    s.sized(gm.state_address(9), 1, True, 0xFFFF, error=True)
    s.sized(gm.REG_UDP_PORT + 1, 0, True, 0x00007700)
    s.read(gm.REG_UDP_PORT, 0x7756)
    s.write(gm.REG_UDP_PORT, udp_port)
    s.sized(gm.REG_ID, 0, False, expected=gm.ID_VALUE, mask=0xFFFFFFFF)
    s.read(gm.filter_address(1, 3), 0)
    s.read(0x2000, 0)
    s.write(0x2000, 0x12345678)
    s.read(0x2000, 0)

    # Frames that end inside a message of their container end bad: the cut message counts
    # once as malformed and the whole messages ahead of it never leave.
    def cut_frame(port, frame):
        for index in (gm.ETH_MALFORMED, gm.ETH_BAD_FRAME):
            s.save(2 * index + port - 40, gm.counter_address(index + port))
        unpacked = gm.unpack(frame, udp_port, 8 + port)
        assert unpacked.cut and unpacked.malformed == 1 and unpacked.messages
        s.eth_send(port, frame)
        s.wait_idle()
        for index in (gm.ETH_MALFORMED, gm.ETH_BAD_FRAME):
            s.diff(2 * index + port - 40, gm.counter_address(index + port), 1, 1)

    for port in (0, 1):
        acf = gm.acf_can(message(0x3D0 + port, 6), brief=True) + \
            gm.acf_can(message(0x3D8 + port, 40), brief=True)
        frame = gm.mac_header(0x22F0) + gm.ntscf(acf)
        cut_frame(port, frame[:len(frame) - 20])
        pdus = [gm.pdu(0x3E0 + port, bytes(3)), gm.pdu(0x3E8, bytes(30))]
        frame = gm.mac_header(0x0800) + gm.ipv4_udp(pdus, udp_port)
        cut_frame(port, frame[:len(frame) - 10])
        # inside the next message's header
        acf = gm.acf_can(message(0x3F0 + port, 5), brief=True) + \
            gm.acf_can(message(0x3F8, 8), brief=True)
        frame = gm.mac_header(0x22F0) + gm.ntscf(acf)
        cut_frame(port, frame[:len(frame) - 13])
        pdus = [gm.pdu(0x3C0 + port, bytes(2)), gm.pdu(0x3C8, bytes(4))]
        frame = gm.mac_header(0x0800) + gm.ipv4_udp(pdus, udp_port)
        cut_frame(port, frame[:len(frame) - 9])
        # inside the pad that follows a payload
        acf = gm.acf_can(message(0x3B0 + port, 4), brief=True) + \
            gm.acf_can(message(0x3B8 + port, 5), brief=True)
        frame = gm.mac_header(0x22F0) + gm.ntscf(acf)
        cut_frame(port, frame[:len(frame) - 1])
        # a good frame after them
        acf = gm.acf_can(message(0x3A0 + port, 7), brief=True)
        send_frame(port, gm.ethernet_frame(0x22F0, gm.ntscf(acf)))
    s.wait_idle()
    s.check()
    s.end()
    return s


# supervision

def expiry_under_load(s, t, gw, tick):
    """Deadlines that expire while a flood leaves the sweeper no idle cycle."""
    rule_late, rule_rate, rule_cycle, rule_echo = 300, 301, 700, 701
    switch = 1 << 8
    ident = {}
    for rule in (rule_late, rule_rate, rule_cycle, rule_echo):
        ident[rule] = 0x10000 + rule
        s.write(*t.add_entry(0, ident[rule], rule))
    for rule in ident:
        assert t.lookup(can_message(0, ident[rule])) == rule
    flood = can_message(0, 0x1555555)
    assert t.lookup(flood) is None

    # Six channels of zero-length headers that hit no rule keep a grant in every cycle, so
    # the sweeper is held off from the first write below to the last read.
    flood_count = 1800
    flood_channels = range(6)
    start_tick = 25
    s.sync_tick(start_tick, tick)
    s.save(1, gm.counter_address(gm.RX_MESSAGES))
    for channel in flood_channels:
        s.can_repeat(channel, gm.can_stream_words(flood), flood_count)
        for _ in range(flood_count):
            gw.decide(replace(flood, source=channel), start_tick)

    # The rules start with last = now, written while the flood runs.
    now = start_tick + 1
    s.wait_tick(now, 300)
    s.diff(1, gm.counter_address(gm.RX_MESSAGES), 1, flood_count - 1)
    configs = {
        rule_late: gm.config_word(switch, deadline=2),
        rule_rate: gm.config_word(switch, deadline=2, burst=0, interval=8),
        rule_cycle: gm.config_word(switch, min_cycle=6, deadline=2),
        rule_echo: gm.config_word(1 << 7, deadline=2),
    }
    for rule, word in configs.items():
        t.config[rule] = word
        t.state[rule] = gm.state_word(last=now)
        s.write(gm.config_address(rule), t.config[rule])
        s.write(gm.state_address(rule), t.state[rule])
    serial = [0x100]

    def send(channel, rule, now):
        serial[0] += 1
        message = can_message(channel, ident[rule], serial[0].to_bytes(2, "little"))
        reason, got_rule, dest = gw.receive(message, now)
        s.can_send(channel, gm.can_stream_words(message), packets_for(message, got_rule, dest))
        return reason

    def read_state(rule):
        s.read(gm.state_address(rule), t.state[rule])

    # Headers back-to-back inside the deadline, then one of each rule after it has expired.
    # The late header forwards, the rate header is dropped for its rate, the cycle header
    # finds its rule disarmed by the miss and forwards, and the echo header has no
    # destination left. Each counts its miss.
    now += 1
    s.wait_tick(now, tick // 2)
    for _ in range(3):
        assert send(7, rule_late, now) == gm.FORWARDED
    for rule in (rule_rate, rule_cycle, rule_echo):
        assert send(6, rule, now) == gm.FORWARDED
    now += 1
    s.wait_tick(now, tick // 2)
    assert send(7, rule_late, now) == gm.FORWARDED
    misses = gw.counters[gm.DEADLINE_MISSES]
    now += 2
    s.wait_tick(now, tick // 2)
    assert send(6, rule_rate, now) == gm.DROP_RATE
    assert send(6, rule_cycle, now) == gm.FORWARDED
    assert send(7, rule_echo, now) == gm.DROP_RULE
    s.wait(200)
    for rule in (rule_rate, rule_cycle, rule_echo):
        read_state(rule)
    now += 1
    s.wait_tick(now, tick // 2)
    assert send(7, rule_late, now) == gm.FORWARDED
    s.wait(200)
    read_state(rule_late)
    assert gw.counters[gm.DEADLINE_MISSES] == misses + 4
    s.counter(gm.DEADLINE_MISSES, gw.counters[gm.DEADLINE_MISSES])
    s.read(gm.REG_IRQ_STATUS, 1, 1)
    s.irq(1)

    # Retired before the flood ends, so the sweeper counts nothing more on them.
    for rule in configs:
        t.config[rule] = 0
        s.write(gm.config_address(rule), 0)
    s.diff(1, gm.counter_address(gm.RX_MESSAGES), 1, flood_count - 1)
    s.wait_idle(100)
    s.check()
    s.counters(gw.counters, [gm.FORWARDED, gm.DROP_EARLY, gm.DROP_RATE, gm.DROP_RULE,
                             gm.DROP_NO_RULE, gm.DEADLINE_MISSES])
    s.write(gm.REG_IRQ_STATUS, 1)
    s.read(gm.REG_IRQ_STATUS, 0, 1)
    s.irq(0)


def case_supervision():
    s = Script("supervision", watchdog_us=1200, seed=37)
    tick = 1100
    t = gm.Tables()
    t.way_mask[0] = 0x1FFFFFFF
    t.way_sources[0] = ALL_SOURCES | BOTH_FORMATS
    rule_cycle, rule_rate, rule_deadline, rule_gap, rule_expire, rule_write = 100, 101, 102, 600, \
        601, 602
    switch = 1 << 8
    t.config[rule_cycle] = gm.config_word(switch, min_cycle=3)
    t.config[rule_rate] = gm.config_word(switch, burst=1, interval=2)
    t.config[rule_deadline] = gm.config_word(switch, min_cycle=2, deadline=4)
    t.config[rule_gap] = gm.config_word(switch, min_cycle=200)
    t.config[rule_expire] = gm.config_word(switch, interval=15)
    t.config[rule_write] = gm.config_word(switch, min_cycle=3)
    ident = {}
    for rule in (rule_cycle, rule_rate, rule_deadline, rule_gap, rule_expire, rule_write):
        ident[rule] = 0x10000 + rule
        t.add_entry(0, ident[rule], rule)
    start(s, t, tick_divider=tick - 1)
    s.write(gm.REG_IRQ_ENABLE, 1)
    s.read(gm.REG_IRQ_ENABLE, 1)
    s.irq(0)
    gw = gm.Gateway(t)
    serial = [0]

    def send(channel, rule, now):
        serial[0] += 1
        message = can_message(channel, ident[rule], serial[0].to_bytes(2, "little"))
        reason, got_rule, dest = gw.receive(message, now)
        s.can_send(channel, gm.can_stream_words(message), packets_for(message, got_rule, dest))
        return reason

    # Events in tick order, each in the middle of its tick. The sweeper is modelled as one
    # visit of every rule at the start of each tick, which holds because a pass takes 1,024
    # idle cycles and a tick 1,100; no header meets a rule in the tick where its deadline
    # expires.
    plan = {
        1: [(0, rule_cycle), (1, rule_rate), (1, rule_rate), (1, rule_rate), (2, rule_deadline)],
        2: [(0, rule_cycle)],
        3: [(0, rule_cycle)],
        4: [(0, rule_cycle), (1, rule_rate), (1, rule_rate)],
        5: [(0, rule_cycle)],
        8: [(0, rule_cycle)],
        10: [(1, rule_rate)],
        14: [(2, rule_deadline)],
        15: [(2, rule_deadline)],
        20: [(0, rule_cycle)],
    }
    reads = {6: rule_deadline, 11: rule_rate, 16: rule_deadline, 12: rule_cycle}
    state_write_tick = 17
    # the plan counts ticks from the second tick after the divider is written
    first_tick = 2
    s.sync_tick(first_tick, tick)
    for now in range(0, first_tick + 21):
        gw.sweep_all(now)
        step = now - first_tick
        if step < 1:
            continue
        s.wait_tick(now, tick // 2)
        for channel, rule in plan.get(step, []):
            _, _, deadline, _, _ = gm.config_fields(t.config[rule])
            assert not deadline or gm.time_diff(now, gm.state_fields(t.state[rule])[0]) < deadline
            send(channel, rule, now)
        if step in reads:
            rule = reads[step]
            _, min_cycle, _, _, interval = gm.config_fields(t.config[rule])
            last, tat, misses, armed = gm.state_fields(t.state[rule])
            mask = 0xFFFFFFFF
            if gm.time_diff(now, last) >= min_cycle:
                mask &= ~(1 << 31)
            if interval and (tat == now or gm.time_diff(tat, now) >= gm.HALF_TIME):
                mask &= ~(0x1FFF << 13)
            s.wait(200)
            s.read(gm.state_address(rule), t.state[rule], mask)
        if step == state_write_tick:
            # a state write replaces the whole word: armed with last = now
            word = gm.state_word(last=now, armed=1)
            s.wait(300)
            s.write(gm.state_address(rule_write), word)
            t.state[rule_write] = word
        if step == state_write_tick + 1:
            send(3, rule_write, now)
        if step == state_write_tick + 3:
            send(3, rule_write, now)
        if step == 12:
            s.counter(gm.DEADLINE_MISSES, gw.counters[gm.DEADLINE_MISSES])
            s.read(gm.REG_IRQ_STATUS, 1, 1)
            s.irq(1)
            s.read(gm.REG_TIME, now, 0x1FFF)
    s.wait_idle(100)
    s.check()
    s.counters(gw.counters, [gm.FORWARDED, gm.DROP_EARLY, gm.DROP_RATE, gm.DROP_RULE,
                             gm.DROP_NO_RULE, gm.DEADLINE_MISSES])
    s.read(gm.state_address(rule_deadline), t.state[rule_deadline], 0x7C000000)
    # The deadline rule is retired, so nothing sets the interrupt again, and then the long
    # gaps run with a tick every core cycle.
    s.write(gm.config_address(rule_deadline), 0)
    s.read(gm.REG_IRQ_STATUS, 1, 1)
    s.write(gm.REG_IRQ_ENABLE, 0)
    s.irq(0)
    s.write(gm.REG_IRQ_ENABLE, 1)
    s.irq(1)
    s.write(gm.REG_IRQ_STATUS, 1)
    s.read(gm.REG_IRQ_STATUS, 0, 1)
    s.irq(0)
    expiry_under_load(s, t, gw, tick)
    s.wait(50)
    s.save(0, gm.counter_address(gm.DEADLINE_MISSES))
    s.write(gm.REG_TICK_DIVIDER, 0)
    serial[0] += 1
    first = can_message(4, ident[rule_gap], b"\x01")
    soon = can_message(4, ident[rule_gap], b"\x02")
    late = can_message(4, ident[rule_gap], b"\x03")
    expire_first = can_message(5, ident[rule_expire], b"\x04")
    expire_late = can_message(5, ident[rule_expire], b"\x05")
    s.can_send(4, gm.can_stream_words(first), packets_for(first, rule_gap, switch))
    s.can_send(5, gm.can_stream_words(expire_first), packets_for(expire_first, rule_expire, switch))
    s.wait(60)
    # 60 ticks later: too early for a 200-tick cycle time
    s.can_send(4, gm.can_stream_words(soon))
    # A full wrap of the time base plus 5 ticks later the stale rate time would read 10 ticks
    # ahead, and plus 100 ticks the stale armed bit would read 100 ticks since the last
    # arrival. The sweeper has cleared both, so both messages pass.
    s.wait(8192 + 5 - 60)
    s.can_send(5, gm.can_stream_words(expire_late), packets_for(expire_late, rule_expire, switch))
    s.wait(95)
    s.can_send(4, gm.can_stream_words(late), packets_for(late, rule_gap, switch))
    s.wait_idle(100)
    s.check()
    s.diff(0, gm.counter_address(gm.DEADLINE_MISSES), 0, 0)
    s.counter(gm.DROP_EARLY, gw.counters[gm.DROP_EARLY] + 1)
    s.counter(gm.DROP_RATE, gw.counters[gm.DROP_RATE])
    s.counter(gm.FORWARDED, gw.counters[gm.FORWARDED] + 4)
    s.write(gm.REG_TICK_DIVIDER, 7499)
    s.end()
    return s


# queues

def case_queues():
    s = Script("queues", watchdog_us=1200, seed=41)
    rng = s.rng
    t = gm.Tables()
    # way 1: identifier bits 2:0 choose the CAN queue for CAN sources
    t.way_mask[1] = 0x7
    t.way_sources[1] = 0xFF | BOTH_FORMATS
    for channel in range(8):
        t.banks[1][channel] = gm.filter_entry(channel, channel)
        t.config[channel] = gm.config_word(1 << channel)
    start(s, t, ports=0b11)
    gw = gm.Gateway(t)

    # Sorting and replacement: two queues a round. Each transmitter is first given a 64-byte
    # message it cannot finish while ready is low, then ten messages arrive in a burst from
    # six sources, highest key first. The queue keeps the lowest keys it has room for and
    # sends them in CAN arbitration order.
    for pair in range(4):
        queues = (2 * pair, 2 * pair + 1)
        s.can_ready(hold_mask=0xFF)
        plugs = {}
        for queue in queues:
            source = (queue + 4) % 8
            plug = can_message(source, 0x1000 | queue, random_payload(rng, 64, 64), ide=1)
            plugs[queue] = plug
            s.can_send(source, gm.can_stream_words(plug))
        s.wait(400)
        # a message waiting for ready is offered all the same
        s.can_valid(0xFF, sum(1 << queue for queue in queues))
        sent = {queue: [] for queue in queues}
        for queue in queues:
            others = [k for k in range(8) if k not in queues][:6]
            keys = []
            for n in range(10):
                base = (0xF0 - 0x10 * n - rng.randrange(8)) << 3 | queue
                if n == 4:
                    # standard and extended frames of one base identifier
                    keys.append((0, base))
                    keys.append((1, base << 18 | 0x155 << 3 | queue))
                else:
                    ide = rng.randint(0, 1)
                    ident = base << 18 | rng.randrange(1 << 15) << 3 | queue if ide else base
                    keys.append((ide, ident))
            keys.sort(key=lambda k: -gm.arbitration_key(*k))
            for n, (ide, ident) in enumerate(keys):
                source = others[n % len(others)]
                message = can_message(source, ident, random_payload(rng, 0, 8), ide=ide)
                sent[queue].append(message)
                s.can_send(source, gm.can_stream_words(message))
        s.wait(600)
        expected = []
        for queue in queues:
            kept = sorted(sent[queue], key=lambda m: m.key())[:gm.QUEUE_DEPTH]
            gw.counters[gm.DROP_QUEUE] += len(sent[queue]) - gm.QUEUE_DEPTH
            expected.append((queue, gm.can_stream_words(plugs[queue]), "ordered"))
            expected += [(queue, gm.can_stream_words(m), "ordered") for m in kept]
        s.expect(expected)
        s.can_ready()
        s.wait_idle()
        s.check()
    s.counter(gm.DROP_QUEUE, gw.counters[gm.DROP_QUEUE])
    s.read(gm.REG_IRQ_STATUS, 8, 8)
    s.write(gm.REG_IRQ_STATUS, 8)

    # Caps with every CAN queue stalled. CAN 0 sends nine rounds of 64-byte messages to
    # queues 1 to 7, then CAN 1 nine to queue 0. Each transmitter takes its first message and
    # stalls; the queues then take three each and share sixteen, and the rest are dropped at
    # the cap. The switch still gets every message, and a dropped 64-byte message is followed
    # at once by one that takes a slot.
    buffer = gm.Buffer()
    s.can_ready(hold_mask=0xFF)
    order = []
    for round_number in range(9):
        for queue in range(1, 8):
            ident = (0x40 + 8 * round_number) << 3 | queue
            order.append((0, can_message(0, ident, random_payload(rng, 64, 64), ide=0)))
    for round_number in range(9):
        ident = (0x40 + 8 * round_number) << 3
        order.append((1, can_message(1, ident, random_payload(rng, 64, 64), ide=0)))
    taken = set()
    for number, (source, message) in enumerate(order):
        queue = message.id & 7
        if number == 63:
            # CAN 1 starts only once CAN 0 has finished, so the release order is known
            s.wait_idle(300)
        s.can_send(source, gm.can_stream_words(message))
        buffer.release(message, queue, 1 << queue)
        if queue not in taken:
            buffer.take_can(queue)
            taken.add(queue)
    s.wait_idle(300)
    s.can_valid(0xFF, 0xFF)
    # way 0: standard identifiers 0x3xx go to the switch, 0x2xx to a rule with no destination
    s.write(gm.reg_way_mask(0), 0x700)
    s.write(gm.reg_way_sources(0), ALL_SOURCES | STANDARD)
    s.write(gm.filter_address(0, gm.way_index(0x300)), gm.filter_entry(8, 0x300))
    s.write(gm.filter_address(0, gm.way_index(0x200)), gm.filter_entry(10, 0x200))
    s.write(gm.config_address(8), gm.config_word(1 << 8))
    for n in range(24):
        source = 2 + n % 6
        if n % 4 == 0:
            dropped = can_message(source, 0x2FF, random_payload(rng, 64, 64), ide=0)
            s.can_send(source, gm.can_stream_words(dropped))
        message = can_message(source, 0x300 | n, random_payload(rng, 60, 64), ide=0)
        s.can_send(source, gm.can_stream_words(message), packets_for(message, 8, 1 << 8))
    s.wait_idle(300)
    s.check()
    s.counter(gm.DROP_CAP, buffer.counters[gm.DROP_CAP])
    s.counter(gm.DROP_QUEUE, gw.counters[gm.DROP_QUEUE])
    expected = []
    for queue, copies in buffer.drain().items():
        expected += [(queue, gm.can_stream_words(copy.message), "ordered") for copy in copies]
    s.expect(expected)
    s.can_ready()
    s.wait_idle(300)
    s.check()
    cap_drops = buffer.counters[gm.DROP_CAP]

    # Five stalled buses take every shared place; a healthy sixth bus still loses nothing,
    # because its own three places stay free. Its messages come slower than it sends them
    # (one per 1.5 us against one per 1 us). Extended identifiers keep way 0 out of it.
    buffer = gm.Buffer()
    stalled = [1, 2, 3, 4, 5]
    s.can_ready(hold_mask=sum(1 << queue for queue in stalled))
    taken = set()
    for round_number in range(9):
        for queue in stalled:
            ident = (0x40 + 8 * round_number) << 3 | queue
            message = can_message(0, ident, random_payload(rng, 64, 64), ide=1)
            s.can_send(0, gm.can_stream_words(message))
            buffer.release(message, queue, 1 << queue)
            if queue not in taken:
                buffer.take_can(queue)
                taken.add(queue)
    s.wait_idle(300)
    for n in range(12):
        message = can_message(7, (0x20 + n) << 3 | 6, random_payload(rng, 64, 64), ide=1)
        s.can_send(7, gm.can_stream_words(message), [(6, gm.can_stream_words(message))],
                   gap=40)
    s.wait_idle(300)
    s.check()
    cap_drops += buffer.counters[gm.DROP_CAP]
    s.counter(gm.DROP_CAP, cap_drops)
    expected = []
    for queue, copies in buffer.drain().items():
        expected += [(queue, gm.can_stream_words(copy.message), "ordered") for copy in copies]
    s.expect(expected)
    s.can_ready()
    s.wait_idle(300)
    s.check()

    # Simultaneous completions: both Ethernet ports and six CAN channels at once, all to the
    # switch, with a slow switch. The Ethernet messages go to CAN 1 as well, often two in
    # one cycle.
    s.write(gm.reg_way_mask(2), 0)
    s.write(gm.reg_way_sources(2), (1 << 8) | (1 << 9) | BOTH_FORMATS)
    s.write(gm.filter_address(2, 0), gm.filter_entry(9, 0))
    s.write(gm.config_address(9), gm.config_word((1 << 8) | (1 << 1)))
    s.sw_ready(random_ready=True)
    for n in range(30):
        for port in (0, 1):
            messages = [gm.Message(1, 1, 0, 0x5000 + 64 * n + 8 * port + k,
                                   random_payload(rng, 0, 16), source=8 + port)
                        for k in range(2)]
            frame = gm.ethernet_frame(0x22F0, gm.ntscf(b"".join(
                gm.acf_can(m, brief=True) for m in messages)))
            packets = []
            for m in messages:
                packets += packets_for(m, 9, (1 << 8) | (1 << 1))
            s.eth_send(port, frame, packets, gap=rng.randint(12, 40))
        if n < 12:
            for channel in range(2, 8):
                message = can_message(channel, 0x300 | (n * 6 + channel - 2) & 0xFF,
                                      random_payload(rng, 0, 20), ide=0)
                s.can_send(channel, gm.can_stream_words(message),
                           packets_for(message, 8, 1 << 8), gap=rng.randint(30, 80))
    s.wait_idle(300)
    s.check()

    # Frames of equal length on both ports at once, so their messages reach CAN 1 together,
    # while CAN messages go there too.
    s.sw_ready()
    s.write(gm.config_address(8), gm.config_word((1 << 8) | (1 << 1)))
    for n in range(8):
        for port in (0, 1):
            message = gm.Message(1, 0, 0, 0x6000 + 16 * n + port, random_payload(rng, 0, 8),
                                 source=8 + port)
            frame = gm.ethernet_frame(0x22F0, gm.ntscf(gm.acf_can(message, brief=True)))
            s.eth_send(port, frame, packets_for(message, 9, (1 << 8) | (1 << 1)), gap=30)
        for channel in (2, 3):
            message = can_message(channel, 0x380 | (2 * n + channel - 2), random_payload(rng, 0, 8),
                                  ide=0)
            s.can_send(channel, gm.can_stream_words(message),
                       packets_for(message, 8, (1 << 8) | (1 << 1)), gap=rng.randint(20, 60))
    s.wait_idle(300)
    s.check()
    s.counter(gm.DROP_NO_SLOT, 0)

    # Slots run out. Queues 0 to 6 and the switch are stalled at their caps with 64-byte
    # messages (53 slots), a frame on port 0 holds eight more until its long tail ends, and
    # a frame on port 1 takes the last three: its fourth and fifth messages are discards.
    # A CAN message for the healthy queue 7 waits for a slot and is sent once the frames end.
    buffer = gm.Buffer()
    s.can_ready(hold_mask=0x7F)
    s.sw_ready(hold=True)
    s.write(gm.config_address(8), gm.config_word(1 << 8))
    s.write(gm.config_address(9), gm.config_word((1 << 8) | (1 << 1)))
    taken = set()
    fill = []
    for round_number in range(9):
        for queue in range(1, 7):
            fill.append((0, can_message(0, (0x40 + 8 * round_number) << 3 | queue,
                                        random_payload(rng, 64, 64), ide=1)))
    for round_number in range(5):
        fill.append((1, can_message(1, (0x40 + 8 * round_number) << 3, random_payload(rng, 64, 64),
                                    ide=1)))
    for n in range(18):
        fill.append((2, can_message(2, 0x300 | n, random_payload(rng, 64, 64), ide=0)))
    for number, (source, message) in enumerate(fill):
        if number and fill[number - 1][0] != source:
            s.wait_idle(300)
        s.can_send(source, gm.can_stream_words(message))
        if source == 2:
            buffer.release(message, 8, 1 << 8)
            if not buffer.switch_in_flight:
                buffer.take_switch()
        else:
            queue = message.id & 7
            buffer.release(message, queue, 1 << queue)
            if queue not in taken:
                buffer.take_can(queue)
                taken.add(queue)
    s.wait_idle(300)
    assert buffer.slots_held() == 53, buffer.slots_held()
    assert gm.SLOTS - buffer.slots_held() == 8 + 3

    def tail(length):
        return b"".join(gm.acf_other(0x04, bytes(36)) for _ in range(length // 40))

    first = [gm.Message(1, 1, 0, 0x6400 + k, random_payload(rng, 8, 8), source=8)
             for k in range(8)]
    frame = gm.ethernet_frame(0x22F0, gm.ntscf(b"".join(gm.acf_can(m, brief=True)
                                                        for m in first) + tail(1000)))
    s.eth_send(0, frame, gap=2)
    second = [gm.Message(1, 1, 0, 0x6500 + k, random_payload(rng, 4, 4), source=9)
              for k in range(5)]
    frame = gm.ethernet_frame(0x22F0, gm.ntscf(b"".join(gm.acf_can(m, brief=True)
                                                        for m in second) + tail(400)))
    s.eth_send(1, frame, gap=220)
    for message in first + second[:3]:
        buffer.release(message, 9, (1 << 8) | (1 << 1))
    s.wait(1500)
    waiting = can_message(3, 0x2E7, random_payload(rng, 16, 16), ide=0)
    s.write(gm.filter_address(0, gm.way_index(0x200)), gm.filter_entry(11, 0x200))
    s.write(gm.config_address(11), gm.config_word(1 << 7))
    s.can_send(3, gm.can_stream_words(waiting), packets_for(waiting, 11, 1 << 7))
    s.wait_idle(300)
    s.check()
    s.counter(gm.DROP_NO_SLOT, 2)
    s.counter(gm.DROP_CAP, cap_drops + buffer.counters[gm.DROP_CAP])
    expected = []
    for queue, copies in buffer.drain().items():
        expected += [(queue, gm.can_stream_words(copy.message) if queue < 8 else
                      gm.switch_packet_words(copy.message, copy.rule)) for copy in copies]
    s.expect(expected)
    s.can_ready()
    s.sw_ready()
    s.wait_idle(300)
    s.check()

    # Pairs for one running queue: a zero-length message from CAN 0 and a short one with a
    # lower key from CAN 1, their offset swept over twelve clk_can cycles.
    s.write(gm.config_address(2), gm.config_word((1 << 2) | (1 << 8)))
    for offset in range(24):
        first = can_message(0, (0x180 + offset) << 18 | 2, b"", ide=1)
        second = can_message(1, (0x100 + offset) << 18 | 2, random_payload(rng, 1, 8), ide=1)
        s.can_send(0, gm.can_stream_words(first), packets_for(first, 2, (1 << 2) | (1 << 8)),
                   gap=20)
        s.can_send(1, gm.can_stream_words(second), packets_for(second, 2, (1 << 2) | (1 << 8)),
                   gap=20 + offset % 12 - 1)
        s.wait(30)
    s.wait_idle(300)
    s.check()

    # Read ports under load. Every CAN queue is filled to its cap with 64-byte messages and
    # the switch FIFO takes four, all stalled, and then every ready rises at once. The nine
    # readers share the read ports round robin, so a payload read waits for at most eight
    # others, and no word of a packet may follow the one before by more than WORD_GAP_CYCLES
    # (9 cycles for the grant, a few for the read and the crossing, and margin).
    cap_drops += buffer.counters[gm.DROP_CAP]
    buffer = gm.Buffer()
    s.can_ready(hold_mask=0xFF)
    s.sw_ready(hold=True)
    s.write(gm.config_address(2), gm.config_word(1 << 2))
    s.write(gm.config_address(8), gm.config_word(1 << 8))
    for round_number in range(5):
        for queue in range(8):
            message = can_message((queue + 1) % 8, (0x80 + round_number) << 21 | queue,
                                  random_payload(rng, 64, 64), ide=1)
            s.can_send((queue + 1) % 8, gm.can_stream_words(message))
            buffer.release(message, queue, 1 << queue)
            if round_number == 0:
                buffer.take_can(queue)
    for n in range(4):
        message = can_message(4, 0x3E0 | n, random_payload(rng, 64, 64), ide=0)
        s.can_send(4, gm.can_stream_words(message))
        buffer.release(message, 8, 1 << 8)
    buffer.take_switch()
    assert buffer.counters[gm.DROP_CAP] == 0 and buffer.shared_used() == gm.CAN_SHARED_PLACES
    s.wait_idle(300)
    s.can_valid(0xFF, 0xFF)
    expected = []
    for queue, copies in buffer.drain().items():
        expected += [(queue, gm.can_stream_words(copy.message) if queue < 8 else
                      gm.switch_packet_words(copy.message, copy.rule), "ordered")
                     for copy in copies]
    s.expect(expected)
    s.word_gap_limit(WORD_GAP_CYCLES)
    s.can_ready()
    s.sw_ready()
    s.wait_idle(300)
    s.check()
    s.word_gap_limit(0)
    s.counter(gm.DROP_CAP, cap_drops)
    s.end()
    return s


# workload

def case_workload():
    s = Script("workload", watchdog_us=1500, seed=53)
    t = gm.Tables()
    catch_all(t, 0, ALL_SOURCES, 77)
    t.config[77] = gm.config_word(1 << 8)
    start(s, t, ports=0b11)
    per_channel = 3300
    zero = gm.Message(ide=1, fdf=0, brs=0, id=0x0CF00400)
    for channel in range(8):
        s.can_repeat(channel, gm.can_stream_words(zero), per_channel)
    frames = 75
    for port in (0, 1):
        messages = [gm.Message(0, 0, 0, 0x100 + k) for k in range(8)]
        frame = gm.ethernet_frame(0x22F0, gm.ntscf(b"".join(
            gm.acf_can(m, brief=True) for m in messages)))
        for _ in range(frames):
            s.eth_send(port, frame, gap=12)
    s.wait(1500)
    s.mark(False)
    # state reads of the flooded rule while both Ethernet ports stream
    for _ in range(44):
        s.read(gm.state_address(77), 0, 0)
        s.wait(480)
    s.mark(True, min_cycles=20000, min_rate_milli=99900)
    s.wait_idle(300)
    s.check(clear_only=True)
    for channel in range(8):
        s.counter(gm.RX_MESSAGES + channel, per_channel)
    for port in (0, 1):
        s.counter(gm.RX_MESSAGES + 8 + port, 8 * frames)
    total = 8 * per_channel + 16 * frames
    s.counter(gm.FORWARDED, total)
    s.total([gm.counter_address(gm.SWITCH_SENT), gm.counter_address(gm.DROP_CAP)], total)
    s.counter(gm.ETH_OVERRUN, 0)
    s.counter(gm.ETH_OVERRUN + 1, 0)
    s.end()
    return s


# restart

def case_restart():
    s = Script("restart", watchdog_us=1000, seed=67)
    rng = s.rng
    t = gm.Tables()
    catch_all(t, 0, 1 << 8, 1)
    catch_all(t, 1, 1 << 9, 2)
    t.config[1] = gm.config_word((1 << 8) | (1 << 2))
    t.config[2] = gm.config_word((1 << 8) | (1 << 6))
    t.way_mask[2] = 0x7
    t.way_sources[2] = 0xFF | BOTH_FORMATS
    for channel in range(8):
        t.banks[2][channel] = gm.filter_entry(8 + channel, channel)
        t.config[8 + channel] = gm.config_word((1 << 8) | (1 << channel))
    start(s, t, ports=0b11)
    s.qchannel(1)

    # CAN traffic: sparse on most channels, dense on CAN 0, whose transfers the quiescence
    # requests are later placed in
    serial = 0
    for channel in range(8):
        count = 90 if channel == 0 else 28
        for _ in range(count):
            serial += 1
            target = (channel + 1) % 8
            ident = (serial << 3) | target
            message = can_message(channel, ident, random_payload(rng, 0, 16),
                                  ide=rng.randint(0, 1) if ident < 0x800 else 1)
            gap = rng.randint(60, 300) if channel == 0 else rng.randint(250, 1100)
            s.can_send(channel, gm.can_stream_words(message),
                       packets_for(message, 8 + target, (1 << 8) | (1 << target)), gap=gap)

    # Ethernet: 100 stops a port, each after a frame's bytes up to one drawn over the whole
    # frame, or 0 to 16 receive edges after its end. The model tells which of them the stop
    # truncates. Every stop sets the frame-boundary flag, so the first frame that starts
    # after the release passes whole.
    # After a restart the MAC either sends a short frame that ends inside the hold (lost), or
    # a tail that starts inside the hold and ends well after the release (discarded), or
    # waits 80 receive clocks, past the release.
    truncated = [0, 0]
    for port in (0, 1):
        rule = 1 + port
        dest = (1 << 8) | (1 << (2 if port == 0 else 6))
        number = 0

        def frame_of(count, pad=60, brief=None):
            nonlocal number
            messages = []
            for _ in range(count):
                number += 1
                messages.append(gm.Message(1, rng.randint(0, 1), 0,
                                           0x10000 * (port + 1) + number,
                                           random_payload(rng, 0, 8), source=8 + port))
            acf = b"".join(gm.acf_can(m, brief=rng.randint(0, 1) == 1 if brief is None else brief)
                           for m in messages)
            return gm.ethernet_frame(0x22F0, gm.ntscf(acf), minimum=pad), messages

        def packets(messages):
            out = []
            for m in messages:
                out += packets_for(m, rule, dest)
            return out

        # Two stops close together: the clock gives one more rising edge while the core
        # declares the first stop, so the core flips its stop toggle twice and the rx domain
        # may see neither flip. An edge 120 to 133 ns after the last one always falls in the
        # two core cycles before the flip, 100 ns comes before the core sees the stop (one
        # stop) and 150 ns after the flip. Each pair is two of the port's 100 stops. The
        # documents place the declaration only within 8 to 14 core cycles, so a phase that
        # such an edge could decide is drawn again.
        close = [(True, 126, "idle"), (False, 126, "idle"), (True, 126, "short"),
                 (False, 126, "short"), (True, 126, "tail"), (True, 100, "idle"),
                 (True, 150, "idle"), (False, 150, "short")]
        plan = [None] * 84 + close
        rng.shuffle(plan)
        gap = 12
        for directed in plan:
            stop_ps = rng.randint(250000, 500000)
            edge_ns = 0
            if directed:
                inside, edge_ns, after = directed
                stop_ps = ((edge_ns << 22) | (1000 * (edge_ns + 40) + stop_ps))
                choice = {"short": 0.0, "tail": 0.4, "idle": 1.0}[after]
            else:
                inside = rng.random() < 0.5
                choice = None
            frame, messages = frame_of(rng.randint(1, 3))
            cut = None
            while cut is None:
                if inside:
                    sent = rng.randint(1, len(frame))
                    edges = rng.randint(0, 1) if sent < len(frame) else 0
                else:
                    # half of them next to the end, where the outcome changes
                    sent = len(frame)
                    edges = rng.randint(0, 2) if rng.random() < 0.5 else rng.randint(0, 16)
                cut = gm.eth_stop_truncates(len(frame), sent, edges, edge_ns)
            s.eth_send(port, frame, () if cut else packets(messages), gap=gap, stop_after=sent,
                       stop_ps=stop_ps, edges=edges)
            truncated[port] += cut
            if choice is None:
                choice = rng.random()
            if choice < 0.35:
                frame, messages = frame_of(1, pad=0, brief=True)
                assert len(frame) <= 46
                s.eth_send(port, frame, gap=2)
                s.eth_pause(port, 80 - 2 - len(frame))
                gap = 2
            elif choice < 0.5:
                # a whole frame's bytes, so that any part taken would show as packets
                frame, messages = frame_of(4, pad=100)
                assert len(frame) >= 100
                s.eth_send(port, frame, gap=rng.randint(3, 8))
                gap = 12
            else:
                s.eth_pause(port, 80)
                gap = 2
            if directed:
                frame, messages = frame_of(rng.randint(1, 3))
                s.eth_send(port, frame, packets(messages), gap=gap)
                gap = 12
        for _ in range(2):
            frame, messages = frame_of(2)
            s.eth_send(port, frame, packets(messages), gap=12)

    s.wait(12000)
    s.qchannel(2, 0)
    s.wait(6000)
    s.qchannel(3, 1)
    s.wait(6000)
    s.qchannel(1)
    s.wait_idle(400)
    s.qchannel(0)
    s.check()
    s.qchannel_check(100)
    s.counter(gm.ETH_TRUNCATED, truncated[0])
    s.counter(gm.ETH_TRUNCATED + 1, truncated[1])
    for index in (gm.ETH_BAD_FRAME, gm.ETH_BAD_FRAME + 1, gm.ETH_OVERRUN, gm.ETH_OVERRUN + 1,
                  gm.DROP_CAP, gm.DROP_QUEUE, gm.DROP_NO_SLOT):
        s.counter(index, 0)
    s.read(gm.REG_IRQ_STATUS, 6 if truncated[0] and truncated[1] else 0, 6)
    s.end(cycle_limit=50000)
    return s


# stops at exact phases

def case_stops():
    s = Script("stops", watchdog_us=400, seed=89)
    rng = s.rng
    t = gm.Tables()
    catch_all(t, 0, (1 << 8) | (1 << 9), 3)
    t.config[3] = gm.config_word(1 << 8)
    start(s, t, ports=0b11)
    s.sw_ready()
    gw = gm.Gateway(t)
    stop_ps = round(100 * gm.CORE_PERIOD_NS * 1000)
    number = 0

    def frame_of(port, count, length, pad):
        nonlocal number
        messages = []
        for _ in range(count):
            number += 1
            messages.append(gm.Message(1, rng.randint(0, 1), 0, 0x30000 * (port + 1) + number,
                                       random_payload(rng, length, 8), source=8 + port))
        acf = b"".join(gm.acf_can(m, brief=rng.randint(0, 1) == 1) for m in messages)
        return gm.ethernet_frame(0x22F0, gm.ntscf(acf), minimum=pad)

    def frame_packets(port, frame, cut):
        released = []
        saved = gw.release
        gw.release = lambda m, r, d: released.append((m, r, d))
        gw.receive_frame(frame, port, 0, 0, cut=cut)
        gw.release = saved
        packets = []
        for held in released:
            packets += packets_for(*held)
            gw.release(*held)
        return packets

    def send_stopped(port, frame, sent, edges):
        cut = gm.eth_stop_truncates(len(frame), sent, edges)
        s.eth_send(port, frame, frame_packets(port, frame, cut), gap=12, stop_after=sent,
                   stop_ps=stop_ps, edges=edges)
        s.eth_pause(port, 80)
        s.wait_idle(40)
        s.counter(gm.ETH_TRUNCATED + port, gw.counters[gm.ETH_TRUNCATED + port])
        s.read(gm.REG_IRQ_STATUS, (2 << port) if cut else 0, 2 << port)
        s.write(gm.REG_IRQ_STATUS, 2 << port)

    # On each port: a stop right after the first byte, then stops 0, 1 and 2 edges after
    # tlast, on a padded frame and on one whose last word carries a message payload
    for port in (0, 1):
        send_stopped(port, frame_of(port, 2, 0, 60), 1, 0)
        for edges in (0, 1, 2):
            for count, length, pad in ((rng.randint(1, 2), 0, 60), (3, 8, 0)):
                frame = frame_of(port, count, length, pad)
                send_stopped(port, frame, len(frame), edges)
        frame = frame_of(port, 3, 0, 60)
        s.eth_send(port, frame, frame_packets(port, frame, False), gap=12)
        s.wait_idle(40)
        s.check()

    s.counters(gw.counters, (gm.ETH_TRUNCATED, gm.ETH_TRUNCATED + 1, gm.ETH_BAD_FRAME,
                             gm.ETH_BAD_FRAME + 1, gm.ETH_OVERRUN, gm.ETH_OVERRUN + 1,
                             gm.SWITCH_SENT))
    s.end()
    return s


# resets

def case_resets():
    s = Script("resets", watchdog_us=3000, seed=79)
    rng = s.rng
    t = gm.Tables()
    catch_all(t, 0, ALL_SOURCES, 5)
    t.config[5] = gm.config_word((1 << 8) | (1 << 6))

    def traffic(count, ports=True):
        # Six channels feed CAN 6, with gaps that keep its queue below its depth
        gw = gm.Gateway(t)
        for n in range(count):
            channel = n % 6
            message = can_message(channel, 0x600 + n, random_payload(rng, 0, 16), ide=0)
            reason, rule, dest = gw.receive(message, 0)
            s.can_send(channel, gm.can_stream_words(message), packets_for(message, rule, dest),
                       gap=rng.randint(60, 120))
        if ports:
            for port in (0, 1):
                message = gm.Message(1, 1, 0, 0x7000 + port, random_payload(rng, 1, 12),
                                     source=8 + port)
                frame = gm.ethernet_frame(0x22F0, gm.ntscf(gm.acf_can(message)))
                s.eth_send(port, frame, packets_for(message, 5, (1 << 8) | (1 << 6)), gap=20)

    def after_reset(ports=0b11, first=True):
        # the first access after the reset, then the block is brought back up
        s.read(gm.REG_ID, gm.ID_VALUE, immediate=first)
        s.wait_init()
        s.read(gm.REG_CTRL, 0)
        s.read(gm.REG_TICK_DIVIDER, 7499)
        s.counter(gm.FORWARDED, 0)
        for address, data in t.writes():
            s.write(address, data)
        if ports:
            s.write(gm.REG_CTRL, ports)
            s.poll(gm.REG_STATUS, ports << 1, ports << 1)

    # from an unknown state, reset at its minimum length
    s.scramble(40)
    s.reset(RESET_MIN_NS)
    after_reset()
    traffic(12)
    s.wait_idle()
    s.check()

    # rst_n in mid-traffic; a CAN message offered in the first cycle after the reset is
    # decided once, with the tables cleared
    traffic(30)
    s.wait(150)
    s.reset(RESET_MIN_NS, delay_ps=rng.randint(0, 20000))
    first = can_message(2, 0x6FF, b"\x5A\x5B", ide=0)
    s.can_send(2, gm.can_stream_words(first))
    s.read(gm.REG_ID, gm.ID_VALUE, immediate=True)
    s.wait_init()
    s.wait(200)
    s.counter(gm.RX_MESSAGES + 2, 1)
    s.counter(gm.DROP_NO_RULE, 1)
    s.counter(gm.CAN_MALFORMED + 2, 0)
    s.check(subset=True)
    after_reset(first=False)
    traffic(8)
    s.wait_idle()
    s.check()

    # rst_n in each cycle of a CAN receive transfer
    for offset in range(6):
        message = can_message(3, 0x640 + offset, bytes(range(8)), ide=1)
        s.can_send(3, gm.can_stream_words(message))
        s.reset_can(3, offset, delay_ps=rng.randint(1000, 20000))
        after_reset(ports=0)
        s.counter(gm.CAN_MALFORMED + 3, 0)
        s.counter(gm.RX_MESSAGES + 3, 0)
        again = can_message(3, 0x650 + offset, bytes(range(5)), ide=0)
        s.can_send(3, gm.can_stream_words(again), packets_for(again, 5, (1 << 8) | (1 << 6)))
        s.wait_idle()
        s.check(subset=False)
        s.counter(gm.RX_MESSAGES + 3, 1)

    # rst_n in each cycle of a CAN transmit transfer; the cut message may leave in part
    for offset in range(6):
        message = can_message(2, 0x660 + offset, bytes(range(8)), ide=1)
        s.can_send(2, gm.can_stream_words(message),
                   [(6, gm.can_stream_words(message), "optional"),
                    (8, gm.switch_packet_words(message, 5), "optional")])
        s.reset_can(6, offset, transmit=True, delay_ps=rng.randint(1000, 20000))
        s.check(subset=True)
        after_reset(ports=0)
        again = can_message(2, 0x670 + offset, bytes(range(6)), ide=0)
        s.can_send(2, gm.can_stream_words(again), packets_for(again, 5, (1 << 8) | (1 << 6)))
        s.wait_idle()
        s.check()
        s.counter(gm.CAN_TX_SENT + 6, 1)

    # rst_n in each cycle of an AHB read and write crossing to the core and back (a write
    # takes up to 9 clk_fab cycles from its address phase)
    for offset in range(10):
        for write in (True, False):
            address = gm.config_address(900) if offset % 3 != 2 else gm.REG_TICK_DIVIDER
            s.reset_ahb(offset, write, address, 0x0000ABCD, delay_ps=rng.randint(1000, 19000))
            after_reset(ports=0)
            s.read(gm.config_address(900), 0)

    # rst_n in each core cycle of a Q-channel exchange, a stop request (answered in 11 to 13
    # core cycles) and a wake-up. The message queued first wakes the clock, so it may or may
    # not leave before the reset.
    for wake in (False, True):
        for offset in range(14):
            s.qchannel(1)
            early = can_message(4, 0x680 + offset, bytes(range(4)), ide=0)
            s.can_send(4, gm.can_stream_words(early),
                       packets_for(early, 5, (1 << 8) | (1 << 6), "optional"),
                       gap=60 if wake else 10)
            s.reset_qchannel(offset, wake=wake, delay_ps=rng.randint(1000, 12000))
            s.check(subset=True)
            s.qchannel(0)
            after_reset(ports=0)
            again = can_message(4, 0x690 + offset, bytes(range(3)), ide=0)
            s.can_send(4, gm.can_stream_words(again), packets_for(again, 5, (1 << 8) | (1 << 6)))
            s.wait_idle()
            s.check()

    # rst_n while an Ethernet frame crosses; the MAC is not reset and finishes its frame
    s.write(gm.REG_CTRL, 3)
    s.poll(gm.REG_STATUS, 6, 6)
    for beats in (9, 10, 11, 12):
        message = gm.Message(1, 1, 0, 0x7100 + beats, bytes(range(30)), source=8)
        frame = gm.ethernet_frame(0x22F0, gm.ntscf(gm.acf_can(message)))
        s.eth_send(0, frame, gap=4)
        s.reset_eth(0, beats, delay_ps=rng.randint(1000, 30000))
        after_reset()
        s.counter(gm.ETH_TRUNCATED, 0)
        s.wait_idle()
        s.check(subset=True)

    # Port disable alone, in mid-frame: the frame is counted once and leaves nothing, port 1
    # goes on, and a frame started as soon as the port is enabled again either passes whole
    # or leaves nothing.
    traffic(10)
    s.wait_idle()
    s.check()
    long_frame = gm.ethernet_frame(0x22F0, gm.ntscf(
        b"".join(gm.acf_can(gm.Message(1, 1, 0, 0x7200 + k, bytes(range(60)), source=8))
                 for k in range(4))))
    assert len(long_frame) > 250
    s.eth_send(0, long_frame, gap=2)
    other = gm.Message(1, 0, 0, 0x7300, bytes(range(9)), source=9)
    s.eth_send(1, gm.ethernet_frame(0x22F0, gm.ntscf(gm.acf_can(other))),
               packets_for(other, 5, (1 << 8) | (1 << 6)), gap=2)
    s.wait(700)
    s.write(gm.REG_CTRL, 0b10)
    s.read(gm.REG_STATUS, 0b100, 0b110)
    s.wait(1000)
    s.read(gm.REG_IRQ_STATUS, 2, 2)
    s.counter(gm.ETH_TRUNCATED, 1)
    s.write(gm.REG_CTRL, 0b11)
    quick = gm.Message(1, 0, 0, 0x7301, bytes(range(3)), source=8)
    s.eth_send(0, gm.ethernet_frame(0x22F0, gm.ntscf(gm.acf_can(quick))),
               packets_for(quick, 5, (1 << 8) | (1 << 6), "optional"), gap=0)
    s.poll(gm.REG_STATUS, 0b110, 0b110)
    s.wait(300)
    after = gm.Message(1, 0, 0, 0x7302, bytes(range(7)), source=8)
    s.eth_send(0, gm.ethernet_frame(0x22F0, gm.ntscf(gm.acf_can(after))),
               packets_for(after, 5, (1 << 8) | (1 << 6)), gap=2)
    s.wait_idle()
    s.check()
    s.counter(gm.ETH_TRUNCATED, 1)
    s.counter(gm.ETH_TRUNCATED + 1, 0)

    # a disable between frames counts nothing
    s.write(gm.REG_CTRL, 0b01)
    s.wait(100)
    s.write(gm.REG_CTRL, 0b11)
    s.poll(gm.REG_STATUS, 0b110, 0b110)
    s.counter(gm.ETH_TRUNCATED + 1, 0)

    # Port disables of the shortest length the bus can give (a write of 0 followed at once by
    # a write of 1), in mid-frame and between frames on each port. A frame cut this way is
    # counted once, leaves nothing, and the next frame passes whole.
    cut = [1, 0]
    for port in (0, 1):
        other = 0b11 & ~(1 << port)
        s.eth_send(port, long_frame, gap=2)
        s.wait(400)
        s.write(gm.REG_CTRL, other)
        s.write(gm.REG_CTRL, 0b11)
        s.poll(gm.REG_STATUS, 0b110, 0b110)
        s.wait(1000)
        whole = gm.Message(1, 0, 0, 0x7400 + port, bytes(range(5)), source=8 + port)
        s.eth_send(port, gm.ethernet_frame(0x22F0, gm.ntscf(gm.acf_can(whole))),
                   packets_for(whole, 5, (1 << 8) | (1 << 6)), gap=2)
        s.wait_idle()
        s.check()
        cut[port] += 1
        s.counter(gm.ETH_TRUNCATED + port, cut[port])
        s.write(gm.REG_CTRL, other)
        s.write(gm.REG_CTRL, 0b11)
        s.poll(gm.REG_STATUS, 0b110, 0b110)
        s.wait(200)
        s.counter(gm.ETH_TRUNCATED + port, cut[port])

    # A disable in each beat of a word crossing. The write lands a few receive clocks after
    # the beat it waits for, so the four frames are cut in each lane of a word.
    for port in (0, 1):
        other = 0b11 & ~(1 << port)
        for beats in (9, 10, 11, 12):
            message = gm.Message(1, 1, 0, 0x7600 + 16 * port + beats, bytes(range(30)),
                                 source=8 + port)
            s.eth_send(port, gm.ethernet_frame(0x22F0, gm.ntscf(gm.acf_can(message))), gap=4)
            s.disable_eth(port, beats, other, delay_ps=rng.randint(1000, 30000))
            s.write(gm.REG_CTRL, 0b11)
            s.poll(gm.REG_STATUS, 0b110, 0b110)
            s.wait_idle()
            s.check()
            cut[port] += 1
            s.counter(gm.ETH_TRUNCATED + port, cut[port])

    # A frame whose first beat comes in each rx cycle around the end of a short disable. The
    # early ones are lost whole and the later ones pass whole, and the count of those that
    # pass shows that one of them starts in the first cycle after the port leaves reset (gap
    # 3 in simulation, gap 6 and later must pass).
    for port in (0, 1):
        other = 0b11 & ~(1 << port)
        s.save(6 + port, gm.counter_address(gm.RX_MESSAGES + 8 + port))
        for gap in range(FIRST_BEAT_SWEEP):
            message = gm.Message(1, 0, 0, 0x7500 + 16 * port + gap, bytes(range(6)),
                                 source=8 + port)
            late = () if gap >= FIRST_BEAT_WHOLE else ("optional",)
            s.write(gm.REG_CTRL, other)
            s.eth_send(port, gm.ethernet_frame(0x22F0, gm.ntscf(gm.acf_can(message))),
                       packets_for(message, 5, (1 << 8) | (1 << 6), *late), gap=gap)
            s.write(gm.REG_CTRL, 0b11)
            s.wait(400)
        s.wait_idle()
        s.check()
        s.diff(6 + port, gm.counter_address(gm.RX_MESSAGES + 8 + port),
               FIRST_BEAT_SWEEP - FIRST_BEAT_WHOLE + 1, FIRST_BEAT_SWEEP - 1)
        s.counter(gm.ETH_TRUNCATED + port, cut[port])

    # Stops between frames just long enough to be declared (210 to 230 ns between rising
    # edges, against the 187 ns within which the core must declare a stop), each followed by
    # a frame whose first beat comes in one of the receive clocks around the release. As
    # above, the count of frames that pass shows that one starts in the first cycle after the
    # port leaves reset (gap 65 in simulation, 68 and later must pass). It also holds the
    # release to 64 clean toggles within 3, since the first frame to pass must have a gap of
    # 62 to 67.
    for port in (0, 1):
        s.save(8 + port, gm.counter_address(gm.RX_MESSAGES + 8 + port))
        for gap in range(RELEASE_SWEEP_START, RELEASE_SWEEP_START + RELEASE_SWEEP):
            message = gm.Message(1, 0, 0, 0x7700 + 32 * port + gap, bytes(range(7)),
                                 source=8 + port)
            late = () if gap >= RELEASE_SWEEP_WHOLE else ("optional",)
            s.eth_pause(port, 4, 190000)
            s.eth_send(port, gm.ethernet_frame(0x22F0, gm.ntscf(gm.acf_can(message))),
                       packets_for(message, 5, (1 << 8) | (1 << 6), *late), gap=gap)
    s.wait_idle()
    s.check()
    for port in (0, 1):
        s.diff(8 + port, gm.counter_address(gm.RX_MESSAGES + 8 + port),
               RELEASE_SWEEP_START + RELEASE_SWEEP - RELEASE_SWEEP_WHOLE + 1,
               RELEASE_SWEEP_START + RELEASE_SWEEP - 62)
        s.counter(gm.ETH_TRUNCATED + port, cut[port])

    # Resets together: both ports disabled in mid-frame at once, then rst_n while port 1's
    # clock is stopped and CAN traffic runs.
    for port in (0, 1):
        s.eth_send(port, long_frame if port == 0 else bytes(long_frame[:12]) + long_frame[12:],
                   gap=2)
    s.wait(700)
    s.write(gm.REG_CTRL, 0)
    s.wait(1000)
    s.counter(gm.ETH_TRUNCATED, cut[0] + 1)
    s.counter(gm.ETH_TRUNCATED + 1, cut[1] + 1)
    s.write(gm.REG_CTRL, 0b11)
    s.poll(gm.REG_STATUS, 0b110, 0b110)
    traffic(16, ports=False)
    s.eth_pause(1, 5, 3000000)
    s.wait(300)
    s.reset(RESET_MIN_NS, delay_ps=rng.randint(0, 20000))
    s.check(subset=True)
    after_reset()
    traffic(12)
    s.wait_idle()
    s.check()
    s.counter(gm.DROP_QUEUE, 0)
    s.end()
    return s


CASES = [case_filter, case_formats, case_supervision, case_queues, case_workload,
         case_restart, case_resets, case_stops]


def main():
    names = set(sys.argv[1:])
    for case in CASES:
        name = case.__name__[5:]
        if names and name not in names:
            continue
        script = case()
        path = script.save_file(HERE)
        print("%s: %d words" % (os.path.relpath(path), len(script.words)))


if __name__ == "__main__":
    main()
