#!/usr/bin/env python3
"""Reference model of Mayenne-LTC at its ports, for the testbench and its case files."""

import os
import sys

# Rates and lanes

RATE_NAMES = {0: "UHBR10", 1: "UHBR13.5", 2: "UHBR20"}
LANE_COUNT = {0: 1, 1: 2, 2: 4}
PAYLOAD_MBPS_PER_LANE = {0: 9697, 1: 13091, 2: 19394}
LINE_GBPS_PER_LANE = {0: 10.0, 1: 13.5, 2: 20.0}

SHARE_ONE = 1 << 16
SHARE_LIMIT = 62 * SHARE_ONE
ACCUMULATOR_WRAP = 1 << 22
PAYLOAD_SLOTS = 62
SLOTS_PER_PACKET = 64
ENTRIES_PER_PACKET = 32
BUFFER_WORDS = 512
FILL_OWNER = 4

def payload_mbps(rate, lanes):
    return PAYLOAD_MBPS_PER_LANE[rate] * LANE_COUNT[lanes]


def share_q16(stream_mbps, rate, lanes):
    return (SLOTS_PER_PACKET * stream_mbps * SHARE_ONE) // payload_mbps(rate, lanes)


def shares_fit(shares):
    return sum(shares) <= SHARE_LIMIT


def word_clock_ns(rate):
    """Period of the PHY word clock: one 66-bit word a lane per cycle."""
    return 66.0 / LINE_GBPS_PER_LANE[rate]


def entry_ns(rate, lanes):
    """Lane time of one 256-bit FIFO entry."""
    cycles = {2: 1, 1: 2, 0: 4}[lanes]
    return cycles * word_clock_ns(rate)


def packet_ns(rate, lanes):
    return ENTRIES_PER_PACKET * entry_ns(rate, lanes)


def next_fallback(rate, lanes):
    """The next step of the fallback order, or None when the port would stop."""
    if rate > 0:
        return rate - 1, lanes
    if lanes > 0:
        return 0, lanes - 1
    return None


def fallback_chain(lanes):
    """Rate first at the trained lane count, then lanes at UHBR10."""
    mode = (2, lanes)
    chain = [mode]
    while next_fallback(*mode) is not None:
        mode = next_fallback(*mode)
        chain.append(mode)
    return chain


# Allocation with the two-step move and refusal


class Allocator:
    """Active stream map and shares, with requests checked as STREAM_CFG writes are."""

    def __init__(self, port_modes):
        self.port_modes = dict(port_modes)
        self.enable = [False] * 4
        self.port = [0] * 4
        self.mbps = [0] * 4
        self.share = [0] * 4
        self.stream_refused = [False] * 4
        self.port_refused = {port: False for port in port_modes}

    def port_shares(self, port, enable=None, where=None, mbps=None):
        enable = self.enable if enable is None else enable
        where = self.port if where is None else where
        mbps = self.mbps if mbps is None else mbps
        rate, lanes = self.port_modes[port]
        return {s: share_q16(mbps[s], rate, lanes)
                for s in range(4) if enable[s] and where[s] == port}

    def request(self, stream, enable, port, mbps):
        """A STREAM_CFG write, checked at the destination; on refusal the old map and shares stay."""
        new_enable = list(self.enable)
        new_port = list(self.port)
        new_mbps = list(self.mbps)
        new_enable[stream] = enable
        new_port[stream] = port
        new_mbps[stream] = mbps
        if enable:
            rate, lanes = self.port_modes[port]
            alone = share_q16(mbps, rate, lanes)
            together = self.port_shares(port, new_enable, new_port, new_mbps).values()
            if alone >= SLOTS_PER_PACKET * SHARE_ONE or not shares_fit(together):
                self.stream_refused[stream] = True
                self.port_refused[port] = True
                return False
        self.stream_refused[stream] = False
        self.port_refused[port] = False
        self.enable, self.port, self.mbps = new_enable, new_port, new_mbps
        for where in self.port_modes:
            self.load_shares(where)
        return True

    def change_port(self, port, rate, lanes):
        """A change or fallback is never refused; new shares that do not fit are, and the old stay."""
        self.port_modes[port] = (rate, lanes)
        return self.load_shares(port)

    def load_shares(self, port):
        shares = self.port_shares(port)
        if not shares_fit(shares.values()):
            self.port_refused[port] = True
            return False
        for stream, share in shares.items():
            self.share[stream] = share
        for stream in range(4):
            if not self.enable[stream]:
                self.share[stream] = 0
        return True


# Pacing


def due_per_packet(shares, packets):
    """Credits each stream earns per packet: the accumulator adds the share on every payload slot."""
    accumulators = [0] * len(shares)
    result = []
    for _ in range(packets):
        credits = [0] * len(shares)
        for _slot in range(PAYLOAD_SLOTS):
            for index, share in enumerate(shares):
                total = accumulators[index] + share
                if total >= ACCUMULATOR_WRAP:
                    credits[index] += 1
                accumulators[index] = total % ACCUMULATOR_WRAP
        result.append(credits)
    return result


def words_per_packet(stream_mbps, rate, lanes):
    """Words a stream brings in over one packet's lane time."""
    return stream_mbps * packet_ns(rate, lanes) / 128000.0


# Packet header


def header_encode(owners, count, allocation_change=False, closing=False):
    if len(owners) != PAYLOAD_SLOTS:
        raise ValueError("a header describes 62 payload slots")
    value = 0
    for slot, owner in enumerate(owners):
        if not 0 <= owner <= FILL_OWNER:
            raise ValueError("owner code out of range")
        value |= owner << (3 * slot)
    value |= (count & 0xFFFF) << 186
    value |= int(allocation_change) << 202
    value |= int(closing) << 203
    value |= 0xA5 << 248
    return value


def header_decode(value):
    if (value >> 248) & 0xFF != 0xA5:
        raise ValueError("header marker missing")
    if (value >> 204) & ((1 << 44) - 1):
        raise ValueError("reserved header bits set")
    owners = [(value >> (3 * slot)) & 7 for slot in range(PAYLOAD_SLOTS)]
    if any(owner > FILL_OWNER for owner in owners):
        raise ValueError("owner code out of range")
    return {
        "owners": owners,
        "count": (value >> 186) & 0xFFFF,
        "allocation_change": bool((value >> 202) & 1),
        "closing": bool((value >> 203) & 1),
    }


# Lane distribution of 256-bit entries into 128-bit block payloads


def mask(bits):
    return (1 << bits) - 1


def entries_to_lanes(entries, lanes):
    """Per lane, the list of block payloads that carry these entries."""
    count = LANE_COUNT[lanes]
    out = [[] for _ in range(count)]
    if lanes == 2:
        if len(entries) % 2:
            raise ValueError("four lanes take entries in pairs")
        for first, second in zip(entries[0::2], entries[1::2]):
            for lane in range(4):
                low = (first >> (64 * lane)) & mask(64)
                high = (second >> (64 * lane)) & mask(64)
                out[lane].append((high << 64) | low)
    elif lanes == 1:
        for entry in entries:
            for lane in range(2):
                out[lane].append((entry >> (128 * lane)) & mask(128))
    else:
        for entry in entries:
            out[0].append(entry & mask(128))
            out[0].append(entry >> 128)
    return out


def lanes_to_entries(payloads, lanes):
    count = LANE_COUNT[lanes]
    entries = []
    if lanes == 2:
        for blocks in zip(*payloads[:count]):
            first = 0
            second = 0
            for lane, payload in enumerate(blocks):
                first |= (payload & mask(64)) << (64 * lane)
                second |= (payload >> 64) << (64 * lane)
            entries += [first, second]
    elif lanes == 1:
        for low, high in zip(payloads[0], payloads[1]):
            entries.append((high << 128) | low)
    else:
        blocks = payloads[0]
        for low, high in zip(blocks[0::2], blocks[1::2]):
            entries.append((high << 128) | low)
    return entries


# Lane scrambler and 132-bit blocks

SCRAMBLER_SEEDS = [0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB]
SCRAMBLER_TAPS = (1 << 21) | (1 << 16) | (1 << 8) | (1 << 5) | (1 << 2) | 1
SYNC_DATA = 0b0011
SYNC_CONTROL = 0b1100
CONTROL_IDLE = 0x01
CONTROL_LANE_EQ = 0x02
CONTROL_CDS = 0x03


class Scrambler:
    """x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1; bit 22 scrambles payload bit 0 first."""

    def __init__(self, lane):
        self.state = SCRAMBLER_SEEDS[lane]

    def step(self):
        out = (self.state >> 22) & 1
        self.state = (self.state << 1) & mask(23)
        if out:
            self.state ^= SCRAMBLER_TAPS
        return out

    def keystream(self, bits=128):
        value = 0
        for index in range(bits):
            value |= self.step() << index
        return value


def data_block(payload, scrambler):
    return ((payload ^ scrambler.keystream()) << 4) | SYNC_DATA


def control_block(kind):
    filler = {CONTROL_IDLE: 0x00, CONTROL_LANE_EQ: 0xAA, CONTROL_CDS: 0x55}[kind]
    payload = kind
    for byte in range(1, 16):
        payload |= filler << (8 * byte)
    return (payload << 4) | SYNC_CONTROL


def block_words(block):
    """The two 66-bit lane words of a block, in the order they are sent."""
    return [block & mask(66), block >> 66]


def decode_block(block, scrambler):
    sync = block & 0xF
    payload = block >> 4
    if sync == SYNC_DATA:
        return "data", payload ^ scrambler.keystream()
    if sync == SYNC_CONTROL:
        return "control", payload
    raise ValueError("bad sync header")


# Fallback hold budget


def hold_budget(from_mode, to_mode, stream_mbps, switch_ns=1500.0, handshake_ns=100.0,
                cds_blocks=20, target_fill=16):
    """Longest hold of a fallback or change and the fill a stream reaches in it.

    The drain is at most 40 entries at the old payload rate (7 in the FIFO, 31 left in
    the open packet, the closing header and the fill entry). CDS runs at the new rate,
    two word clocks a block.
    """
    old_rate, old_lanes = from_mode
    new_rate, _new_lanes = to_mode
    drain_ns = 40 * 256 * 1000.0 / payload_mbps(old_rate, old_lanes)
    cds_ns = cds_blocks * 2 * word_clock_ns(new_rate)
    hold_ns = drain_ns + handshake_ns + switch_ns + cds_ns
    held_words = stream_mbps * hold_ns / 128000.0
    return {
        "drain_ns": drain_ns,
        "cds_ns": cds_ns,
        "hold_ns": hold_ns,
        "held_words": held_words,
        "peak_words": target_fill + held_words,
        "fits": target_fill + held_words <= BUFFER_WORDS,
    }


def largest_kept_stream(to_mode):
    """The largest stream that keeps its words through a step: 30 Gbps or 62/64 of the new payload."""
    return min(30000, 62 * payload_mbps(*to_mode) // 64)


# Stream words


def mix32(value):
    value &= 0xFFFFFFFF
    value ^= value >> 16
    value = (value * 0x7FEB352D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x846CA68B) & 0xFFFFFFFF
    value ^= value >> 16
    return value


def stream_word(stream, sequence):
    """Word 'sequence' of a stream: marker, stream id, sequence number and a check pattern."""
    parts = [mix32(sequence ^ (stream << 28) ^ (0x68E31DA4 * index)) for index in range(3)]
    pattern = ((parts[2] & 0xFFFFFF) << 64) | (parts[1] << 32) | parts[0]
    return (0xA << 124) | ((stream & 0xF) << 120) | ((sequence & 0xFFFFFFFF) << 88) | pattern


def stream_word_fields(word):
    if word >> 124 != 0xA:
        raise ValueError("not a stream word")
    stream = (word >> 120) & 0xF
    sequence = (word >> 88) & 0xFFFFFFFF
    if stream_word(stream, sequence) != word:
        raise ValueError("stream word corrupted")
    return stream, sequence


def check_order(received, sent, gaps_allowed=0, gap_limit=0):
    """Checks one stream's received sequence numbers against the words sent.

    Every word arrives once and in order; at most gaps_allowed contiguous runs of at
    most gap_limit words each may be missing. Returns the number of words lost.
    """
    expected = 0
    lost = 0
    gaps = 0
    for sequence in received:
        if sequence < expected:
            raise ValueError("word %d repeated or out of order" % sequence)
        if sequence > expected:
            gaps += 1
            if gaps > gaps_allowed or sequence - expected > gap_limit:
                raise ValueError("words %d to %d lost" % (expected, sequence - 1))
            lost += sequence - expected
        expected = sequence + 1
    if expected != sent:
        raise ValueError("words %d to %d never arrived" % (expected, sent - 1))
    return lost


# Throughput figure


def stream_gbps(ports):
    """Sum over ports of words x 128 / time, ports given as (words, time_ps), rounded to 1 Gbps."""
    milli = sum(words * 128 * 1000000 // time_ps for words, time_ps in ports)
    return (milli + 500) // 1000, milli


# Case files for the testbench

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_RATES_MBPS = [30000, 25000, 20000, 15000, 10000, 5000, 2000, 1000]


def case_files():
    shares = ["// {rate_mbps[15:0], rate[1:0], lanes[1:0], share_q16[27:0]} for every case rate"]
    for mbps in CASE_RATES_MBPS:
        for rate in (0, 1, 2):
            for lanes in (0, 1, 2):
                value = (mbps << 32) | (rate << 30) | (lanes << 28) | share_q16(mbps, rate, lanes)
                shares.append("%012x" % value)
    keystreams = ["// first two 128-bit keystream blocks of lanes 0 to 3"]
    for lane in range(4):
        scrambler = Scrambler(lane)
        for _block in range(2):
            keystreams.append("%032x" % scrambler.keystream())
    return {"shares.memh": "\n".join(shares) + "\n", "scrambler.memh": "\n".join(keystreams) + "\n"}


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    for name, text in case_files().items():
        with open(os.path.join(folder, name), "w") as out:
            out.write(text)


def check_cases(folder):
    for name, text in case_files().items():
        with open(os.path.join(folder, name)) as case:
            if case.read() != text:
                raise AssertionError("%s is stale: rerun 'reference.py cases'" % name)


# STATUS (release 1.5)


def status_word(ports, stop_seen):
    """STATUS from each port's (data mode, held, stopped) and the stop-seen flag."""
    word = 0
    for port, (data_mode, held, stopped) in enumerate(ports):
        word |= int(data_mode) << port | int(held) << (2 + port) | int(stopped) << (4 + port)
    return word | int(stop_seen) << 6


def stop_seen_next(stop_seen, ports_stopped, status_write, core_reset=False):
    """The flag at the end of a core cycle. A stop in the cycle of a clearing write wins."""
    if core_reset:
        return False
    return any(ports_stopped) or (stop_seen and not status_write)


# Self-test


def self_test():
    # shares at the workload point: 30 Gbps at UHBR20 x4 is 24.75 slots, two streams fit
    share = share_q16(30000, 2, 2)
    assert share == 1622010, share
    assert abs(share / SHARE_ONE - 24.75) < 0.001
    assert shares_fit([share] * 2)
    assert not shares_fit([share] * 3)
    assert shares_fit([share_q16(30000, 1, 2), share_q16(15000, 1, 2)])
    assert not shares_fit([share_q16(30000, 1, 2)] * 2)
    assert shares_fit([share_q16(30000, 2, 1)])
    assert shares_fit([share_q16(30000, 0, 2)])
    assert not shares_fit([share_q16(30000, 0, 1)])

    # a refused move leaves the map and shares as they were
    allocator = Allocator({0: (2, 2), 1: (2, 2)})
    assert allocator.request(0, True, 0, 30000)
    assert allocator.request(1, True, 0, 30000)
    assert allocator.request(2, True, 1, 30000)
    assert allocator.request(3, True, 1, 30000)
    before = (list(allocator.port), list(allocator.share))
    assert not allocator.request(0, True, 1, 30000)
    assert (list(allocator.port), list(allocator.share)) == before
    assert allocator.stream_refused[0] and allocator.port_refused[1]
    assert allocator.request(3, True, 1, 10000)
    assert not allocator.stream_refused[3] and not allocator.port_refused[1]
    assert allocator.request(3, True, 0, 5000)
    assert allocator.port[3] == 0
    old_shares = list(allocator.share)
    assert not allocator.change_port(0, 1, 2)
    assert allocator.port_modes[0] == (1, 2) and allocator.share == old_shares
    assert allocator.request(1, False, 0, 30000)
    assert allocator.change_port(0, 1, 2)
    assert allocator.share[0] == share_q16(30000, 1, 2)
    single = Allocator({0: (0, 0), 1: (2, 2)})
    assert not single.request(0, True, 0, 30000)

    # pacing: credits per packet follow share x 62 / 64
    credits = due_per_packet([share, share], 8)
    total = sum(packet[0] for packet in credits)
    assert abs(total - 8 * 62 * share / ACCUMULATOR_WRAP) <= 1, total
    assert abs(words_per_packet(30000, 2, 2) - 24.75) < 1e-9

    # header round trip
    owners = [slot % 5 for slot in range(PAYLOAD_SLOTS)]
    header = header_encode(owners, 0x1234, allocation_change=True)
    fields = header_decode(header)
    assert fields["owners"] == owners and fields["count"] == 0x1234
    assert fields["allocation_change"] and not fields["closing"]
    assert header >> 256 == 0
    opening = header_decode(header_encode([FILL_OWNER] * PAYLOAD_SLOTS, 7))
    assert set(opening["owners"]) == {FILL_OWNER}

    # lanes round trip for every lane count
    entries = [stream_word(0, 2 * index) | (stream_word(1, 2 * index + 1) << 128) for index in range(4)]
    for lanes in (0, 1, 2):
        assert lanes_to_entries(entries_to_lanes(entries, lanes), lanes) == entries
    four = entries_to_lanes(entries[:2], 2)
    assert four[1][0] & mask(64) == (entries[0] >> 64) & mask(64)
    assert four[1][0] >> 64 == (entries[1] >> 64) & mask(64)

    # scrambler: the interface's first-block keystream and end state of each lane
    first_blocks = [
        (0x07c34f04c1756a50ced8c6539894bd6c, 0x425060),
        (0x810c3e5d92434f0256aca14c914c57f0, 0x1B63A5),
        (0x2615fc6d30fe0ed532b42fef91bc718c, 0x786174),
        (0xa719c230a2bd41d764188ea300f0267c, 0x6302D1),
    ]
    for lane, (bits, state) in enumerate(first_blocks):
        scrambler = Scrambler(lane)
        assert scrambler.keystream() == bits, lane
        assert scrambler.state == state, lane
    sender = Scrambler(2)
    receiver = Scrambler(2)
    for index in range(3):
        payload = stream_word(3, index)
        block = data_block(payload, sender)
        assert block & 0xF == SYNC_DATA and block >> 132 == 0
        assert decode_block(block, receiver) == ("data", payload)
    assert block_words(control_block(CONTROL_IDLE)) == [0x1C, 0]

    # fallback order for four and two trained lanes
    assert fallback_chain(2) == [(2, 2), (1, 2), (0, 2), (0, 1), (0, 0)]
    assert fallback_chain(1) == [(2, 1), (1, 1), (0, 1), (0, 0)]

    # hold budget against the interface's table (CDS_BLOCKS 20, TARGET_FILL 16)
    table = [
        ((2, 2), (1, 2), 30000, 0.13, 0.20, 1.93, 452, 468),
        ((1, 2), (0, 2), 30000, 0.20, 0.26, 2.06, 483, 499),
        ((2, 1), (1, 1), 25364, 0.26, 0.20, 2.06, 408, 424),
        ((1, 1), (0, 1), 18788, 0.39, 0.26, 2.26, 331, 347),
        ((2, 0), (1, 0), 12682, 0.53, 0.20, 2.32, 230, 246),
        ((1, 0), (0, 0), 9394, 0.78, 0.26, 2.65, 194, 210),
        ((0, 2), (0, 1), 18788, 0.26, 0.26, 2.13, 312, 328),
        ((0, 1), (0, 0), 9394, 0.53, 0.26, 2.39, 176, 192),
    ]
    for old, new, mbps, drain, cds, hold, held, peak in table:
        assert abs(largest_kept_stream(new) - mbps) <= 1, (old, new)
        budget = hold_budget(old, new, mbps)
        assert abs(budget["drain_ns"] / 1000 - drain) < 0.006, (old, new, budget)
        assert abs(budget["cds_ns"] / 1000 - cds) < 0.006, (old, new, budget)
        assert abs(budget["hold_ns"] / 1000 - hold) < 0.006, (old, new, budget)
        assert abs(budget["held_words"] - held) < 1, (old, new, budget)
        assert abs(budget["peak_words"] - peak) < 1, (old, new, budget)
        assert budget["fits"]
    assert not hold_budget((2, 2), (1, 2), 30000, cds_blocks=40)["fits"]
    assert not hold_budget((1, 2), (0, 2), 30000, cds_blocks=40)["fits"]
    assert not hold_budget((1, 2), (0, 2), 30000, target_fill=30)["fits"]

    # stream words are self-describing and never zero
    word = stream_word(2, 12345)
    assert stream_word_fields(word) == (2, 12345)
    assert stream_word(2, 12346) != word and word != 0
    assert check_order([0, 1, 2, 3], 4) == 0
    assert check_order([0, 1, 5, 6], 7, gaps_allowed=1, gap_limit=3) == 3
    for bad in ([0, 2, 1], [0, 1, 1]):
        try:
            check_order(bad, 3)
        except ValueError:
            pass
        else:
            raise AssertionError("order check passed a bad sequence")

    # throughput figure: two ports at 49.5 words per 105.6 ns packet
    figure, milli = stream_gbps([(198 * 10, 4224000), (198 * 10, 4224000)])
    assert figure == 120 and milli == 120000
    assert stream_gbps([(1979, 4224000), (1980, 4224000)])[0] == 120
    # STATUS with port 1 stopped, then trained again, then written
    seen = stop_seen_next(False, [False, True], False)
    assert status_word([(True, False, False), (False, False, True)], seen) == 0x61
    seen = stop_seen_next(seen, [False, True], True)
    assert seen and status_word([(True, False, False), (False, False, True)], seen) == 0x61
    seen = stop_seen_next(seen, [False, False], False)
    assert status_word([(True, False, False), (True, False, False)], seen) == 0x43
    seen = stop_seen_next(seen, [False, False], True)
    assert status_word([(True, False, False), (True, False, False)], seen) == 0x03
    assert not stop_seen_next(True, [True, True], False, core_reset=True)
    check_cases(os.path.join(ROOT, "tests", "cases"))
    print("reference model self-test passed")


def report():
    print("shares of a 30 Gbps stream, in slots of 64:")
    for rate in (2, 1, 0):
        for lanes in (2, 1, 0):
            print("  %-8s x%d  %8.3f" % (RATE_NAMES[rate], LANE_COUNT[lanes],
                                        share_q16(30000, rate, lanes) / SHARE_ONE))
    print("fallback holds with the largest stream kept (CDS_BLOCKS 20, TARGET_FILL 16):")
    for lanes in (2, 1, 0):
        chain = fallback_chain(lanes)
        for old, new in zip(chain, chain[1:]):
            mbps = largest_kept_stream(new)
            budget = hold_budget(old, new, mbps)
            print("  %-8s x%d to %-8s x%d  %5d Mbps  hold %5.0f ns  peak %4.0f words" % (
                RATE_NAMES[old[0]], LANE_COUNT[old[1]], RATE_NAMES[new[0]], LANE_COUNT[new[1]],
                mbps, budget["hold_ns"], budget["peak_words"]))


if __name__ == "__main__":
    command = sys.argv[1] if len(sys.argv) > 1 else "test"
    if command == "test":
        self_test()
    elif command == "report":
        report()
    elif command == "cases":
        write_cases(os.path.join(ROOT, "tests", "cases"))
    else:
        sys.exit("usage: reference.py [test|report|cases]")
