#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys
import textwrap

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import rlc_model as rlc  # noqa: E402

WORD_PACKET = 0xA5
WORD_WAIT = 0xB1
WORD_TICK = 0xC3
WORD_STALL = 0xD1
WORD_LATENCY = 0xD2
WORD_END = 0xFF
WORD_SDU = 0xE1
WORD_ABORT = 0xE2
WORD_RESPONSE = 0xE3
WORD_STATUS = 0xE4

# a tick is surrounded by waits so that every pdu before it has reached the
# window update and the timer scan of all 2,048 bearers has finished after it;
# the scan is specified to end within about 10 us, which is 11,060 cycles
SETTLE_BEFORE_TICK = 4000
SETTLE_AFTER_TICK = 11100

DESCRIPTORS = 2048
RESERVE = 200
ENGINES = 3


def payload_words(data):
    padded = bytes(data) + bytes(-len(data) % 8)
    return [int.from_bytes(padded[i:i + 8], "big") for i in range(0, len(padded), 8)]


def words_from_payload(words, length):
    return b"".join(word.to_bytes(8, "big") for word in words)[:length]


def expected_words(events):
    words = []
    for event in events:
        if isinstance(event, rlc.Sdu):
            if len(event.data) >= 1 << 14:
                raise ValueError("SDU too long for the expected-output format")
            words.append((WORD_SDU << 56) | (event.bearer << 37) | (len(event.data) << 23))
            words += payload_words(event.data)
        elif isinstance(event, rlc.Abort):
            words.append((WORD_ABORT << 56) | (event.bearer << 37) | event.sn)
        else:
            code = WORD_RESPONSE if isinstance(event, rlc.Response) else WORD_STATUS
            words += [code << 56, event.beat >> 64, event.beat & ((1 << 64) - 1)]
    return words + [WORD_END << 56]


def replay(stimulus):
    """run a stimulus file's words through a fresh model"""
    model = rlc.RlcModel()
    index = 0
    while True:
        word = stimulus[index]
        code = word >> 56
        index += 1
        if code == WORD_END:
            break
        if code == WORD_PACKET:
            kind = (word >> 48) & 0xFF
            bearer = (word >> 37) & 0x7FF
            length = (word >> 23) & 0x3FFF
            count = (length + 7) // 8
            model.packet(kind, bearer, words_from_payload(stimulus[index:index + count], length))
            index += count
        elif code == WORD_TICK:
            model.tick()
        elif code not in (WORD_WAIT, WORD_STALL, WORD_LATENCY):
            raise ValueError(f"unknown stimulus word {word:016x}")
    return expected_words(model.events)


class SduSource:
    """cuts a run of random SDUs into pieces for consecutive PDUs"""

    def __init__(self, rng, sizes):
        self.rng = rng
        self.sizes = sizes
        self.current = b""
        self.offset = 0
        self.sdus = []

    def _next_sdu(self):
        self.current = bytes(self.rng.randrange(256) for _ in range(self.sizes()))
        self.offset = 0
        self.sdus.append(self.current)

    def take(self, count, close=False):
        if not self.current or self.offset == len(self.current):
            self._next_sdu()
        fi = 2 if self.offset else 0
        pieces = []
        while count:
            if self.offset == len(self.current):
                self._next_sdu()
            step = min(count, len(self.current) - self.offset)
            pieces.append(self.current[self.offset:self.offset + step])
            self.offset += step
            count -= step
        if close:
            pieces[-1] += self.current[self.offset:]
            self.offset = len(self.current)
        if self.offset < len(self.current):
            fi |= 1
        return fi, pieces


class Case:

    def __init__(self, name, checks, seed, bench=""):
        self.name = name
        self.checks = checks
        self.bench = bench
        self.rng = random.Random(seed)
        self.model = rlc.RlcModel()
        self.stimulus = []
        self.tag = 0

    def random_bytes(self, count):
        return bytes(self.rng.randrange(256) for _ in range(count))

    def packet(self, kind, bearer, data, idle=0):
        if not 0 < len(data) < 1 << 14 or not 0 <= idle < 1 << 16:
            raise ValueError("packet length or idle count out of range")
        self.stimulus.append((WORD_PACKET << 56) | (kind << 48) | (bearer << 37) | (len(data) << 23) | (idle << 7))
        self.stimulus += payload_words(data)
        self.model.packet(kind, bearer, data)

    def config(self, bearer, opcode, mode=0, t_reordering=0, idle=0):
        self.tag = (self.tag + 1) % 256
        self.packet(rlc.KIND_CONFIG, bearer, rlc.build_config(opcode, mode, t_reordering, self.tag), idle)

    def setup(self, bearer, mode, t_reordering=255):
        self.config(bearer, rlc.OP_SETUP, mode, t_reordering)

    def query(self, bearer):
        self.config(bearer, rlc.OP_QUERY)

    def counters(self):
        self.config(0, rlc.OP_COUNTERS)

    def pdu(self, bearer, mode, sn, fi, pieces, idle=0, **header):
        data = rlc.build_pdu(mode, sn, fi, pieces, **header)
        self.packet(rlc.KIND_PDU, bearer, data, idle)
        return data

    def wait(self, cycles):
        self.stimulus.append((WORD_WAIT << 56) | cycles)

    def stall_pdcp(self, cycles):
        self.stimulus.append((WORD_STALL << 56) | cycles)

    def write_latency(self, axi_id, cycles):
        self.stimulus.append((WORD_LATENCY << 56) | (axi_id << 32) | cycles)

    def tick(self):
        self.wait(SETTLE_BEFORE_TICK)
        self.stimulus.append(WORD_TICK << 56)
        self.model.tick()
        self.wait(SETTLE_AFTER_TICK)

    def sdus_of(self, bearer):
        return [event.data for event in self.model.events if isinstance(event, rlc.Sdu) and event.bearer == bearer]

    def aborts_of(self, bearer):
        return [event.sn for event in self.model.events if isinstance(event, rlc.Abort) and event.bearer == bearer]

    def write(self, folder):
        stimulus = self.stimulus + [WORD_END << 56]
        expected = expected_words(self.model.events)
        if replay(stimulus) != expected:
            raise AssertionError(f"{self.name}: stimulus does not replay to its expected output")
        for suffix, words in ((".in", stimulus), (".out", expected)):
            text = "".join(f"{word:016x}\n" for word in words)
            (folder / (self.name + suffix)).write_text(text)


def sdus_of_sizes(case, sizes):
    return [case.random_bytes(size) for size in sizes]


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# cases

def duplicates_back_to_back():
    case = Case(
        "duplicates_back_to_back",
        "Duplicates one to four records behind their original on an AM and a UM10 bearer "
        "while SN 0 is missing (duplicate counter), duplicates of delivered SNs (outside "
        "counter), and in-order PDUs of one bearer back to back whose SDUs span PDUs.",
        seed=101)
    am, um, chain = 1, 2, 3
    case.setup(am, rlc.MODE_AM)
    case.setup(um, rlc.MODE_UM10)
    case.setup(chain, rlc.MODE_UM10)
    order = [1, 1, 2, 3, 2, 4, 5, 6, 4, 7, 8, 9, 10, 7]
    for bearer, mode in ((am, rlc.MODE_AM), (um, rlc.MODE_UM10)):
        sdus = sdus_of_sizes(case, [case.rng.randrange(20, 300) for _ in range(11)])
        for sn in order + [0, 5, 0]:
            case.pdu(bearer, mode, sn, 0, [sdus[sn]])
        check(case.sdus_of(bearer) == sdus, "duplicates: SDUs not delivered once in order")
    source = SduSource(case.rng, lambda: case.rng.randrange(30, 200))
    for sn in range(12):
        fi, pieces = source.take(case.rng.randrange(60, 140), close=sn == 11)
        case.pdu(chain, rlc.MODE_UM10, sn, fi, pieces)
        if sn in (3, 7):
            case.pdu(chain, rlc.MODE_UM10, sn, fi, pieces)
    for bearer in (am, um, chain):
        case.query(bearer)
    case.counters()
    check(case.model.counters == [0, 0, 0, 0], "counters not cleared")
    return case


def modes_interleaved():
    case = Case(
        "modes_interleaved",
        "UM5, UM10 and AM bearers (including bearers 0 and 2,047) interleaved PDU by PDU "
        "with SDUs spanning PDUs, then each bearer set up again in another mode and followed "
        "at once by a PDU in its new mode.",
        seed=102)
    bearers = {0: rlc.MODE_UM5, 1000: rlc.MODE_UM10, 2047: rlc.MODE_AM}
    for bearer, mode in bearers.items():
        case.setup(bearer, mode)
    sources = {bearer: SduSource(case.rng, lambda: case.rng.randrange(10, 150)) for bearer in bearers}
    for sn in range(12):
        for bearer, mode in bearers.items():
            fi, pieces = sources[bearer].take(case.rng.randrange(40, 200), close=sn == 11)
            case.pdu(bearer, mode, sn, fi, pieces, idle=case.rng.choice((0, 0, 3)))
    for bearer in bearers:
        check(case.sdus_of(bearer) == sources[bearer].sdus, "interleaved stream not delivered whole")
        case.query(bearer)
    changes = {0: rlc.MODE_AM, 1000: rlc.MODE_UM5, 2047: rlc.MODE_UM10}
    for bearer, mode in changes.items():
        case.setup(bearer, mode)
        pieces = sdus_of_sizes(case, [23, 71, 140])
        case.pdu(bearer, mode, 0, 0, pieces)
        case.pdu(bearer, mode, 1, 0, sdus_of_sizes(case, [37, 5]))
        case.query(bearer)
    return case


def long_sdu_and_timeout():
    case = Case(
        "long_sdu_and_timeout",
        "One SDU of 1,598 bytes over 17 UM10 PDUs of 96 bytes, two of them swapped. Then "
        "t-Reordering expiry on a UM10 and a UM5 bearer skips a missing SN inside an open "
        "SDU: an abort beat, the orphan pieces after it released, and the next whole SDUs "
        "delivered.",
        seed=105)
    long_bearer, short_bearer = 5, 9
    case.setup(long_bearer, rlc.MODE_UM10, t_reordering=2)
    case.setup(short_bearer, rlc.MODE_UM5, t_reordering=1)
    sdu = case.random_bytes(17 * 94)
    pdus = []
    for sn in range(17):
        fi = (2 if sn else 0) | (1 if sn < 16 else 0)
        pdus.append((sn, fi, [sdu[94 * sn:94 * sn + 94]]))
    pdus[2], pdus[3] = pdus[3], pdus[2]
    pdus[9], pdus[12] = pdus[12], pdus[9]
    for sn, fi, pieces in pdus:
        data = case.pdu(long_bearer, rlc.MODE_UM10, sn, fi, pieces)
        check(len(data) == 96, "long SDU PDUs must be 96 bytes")
    check(case.sdus_of(long_bearer) == [sdu], "long SDU not delivered whole")

    # sn 17 opens an sdu, sn 18 is lost
    opened, tail, whole, last = sdus_of_sizes(case, [150, 94, 60, 90])
    case.pdu(long_bearer, rlc.MODE_UM10, 17, 1, [opened[:94]])
    case.pdu(long_bearer, rlc.MODE_UM10, 19, 3, [opened[94:]])
    case.pdu(long_bearer, rlc.MODE_UM10, 20, 2, [tail[:30], whole])
    case.pdu(long_bearer, rlc.MODE_UM10, 21, 0, [last])
    short_open, short_whole = sdus_of_sizes(case, [80, 45])
    case.pdu(short_bearer, rlc.MODE_UM5, 0, 1, [short_open[:40]])
    case.pdu(short_bearer, rlc.MODE_UM5, 2, 2, [short_open[60:], short_whole])
    case.tick()
    check(case.aborts_of(short_bearer) == [1], "UM5 expiry must abort at SN 1")
    check(case.aborts_of(long_bearer) == [], "UM10 timer must not expire after one tick")
    case.tick()
    check(case.aborts_of(long_bearer) == [18], "UM10 expiry must abort at SN 18")
    check(case.sdus_of(long_bearer)[1:] == [whole, last], "UM10 expiry delivered the wrong SDUs")
    case.pdu(long_bearer, rlc.MODE_UM10, 22, 0, sdus_of_sizes(case, [33, 12]))
    case.pdu(short_bearer, rlc.MODE_UM5, 3, 0, sdus_of_sizes(case, [21]))
    case.query(long_bearer)
    case.query(short_bearer)
    return case


def segment_orders():
    case = Case(
        "segment_orders",
        "AM segments of SNs filed behind a missing SN 0: [0,100), [200,300) with LSF, then "
        "[100,300); the order [200,300), [0,100), [100,200); a fifth range dropped; a segment "
        "adding nothing; a segment trimmed at both ends that covers two held ranges; a whole "
        "PDU over held segments; the segments of two SNs interleaved, each SN's second segment "
        "arriving after the other SN has taken its range descriptor. SN 0 then lets every SDU "
        "out once.",
        seed=107)
    bearer = 12
    case.setup(bearer, rlc.MODE_AM)

    def segments(sn, sizes, cuts, poll_first=False):
        sdus = sdus_of_sizes(case, sizes)
        total = sum(sizes)
        for number, (start, end) in enumerate(cuts):
            fi, pieces = rlc.cut_pieces(sdus, 0, start, end)
            case.pdu(bearer, rlc.MODE_AM, sn, fi, pieces, segment=True, so=start,
                     lsf=end == total, poll=poll_first and number == 0)
        return sdus

    first = sdus_of_sizes(case, [64])
    expected = list(first)
    expected += segments(1, [50, 200, 50], [(0, 100), (200, 300), (100, 300)])
    expected += segments(2, [120, 180], [(200, 300), (0, 100), (100, 200)], poll_first=True)
    cuts = [(0, 10), (20, 30), (40, 50), (60, 70), (80, 90), (10, 20), (80, 100), (40, 50), (25, 85)]
    expected += segments(3, [35, 65], cuts)
    check(case.model.counters[rlc.COUNTER_SEGMENTS] == 1, "fifth range not dropped")
    check(case.model.held_ranges(bearer, 3) == [(0, 100)], "fifth range case held the wrong ranges")
    sdus = sdus_of_sizes(case, [44, 100, 16])
    for start, end in ((0, 60), (100, 130)):
        fi, pieces = rlc.cut_pieces(sdus, 0, start, end)
        case.pdu(bearer, rlc.MODE_AM, 4, fi, pieces, segment=True, so=start, lsf=False)
    case.pdu(bearer, rlc.MODE_AM, 4, 0, sdus)
    expected += sdus

    # each second segment must read its own sn's ranges, not those taken last
    fifth = sdus_of_sizes(case, [70, 90])
    sixth = sdus_of_sizes(case, [110, 40])
    for sn, sdus, start, end in ((5, fifth, 0, 80), (6, sixth, 0, 60), (5, fifth, 80, 160), (6, sixth, 60, 150)):
        fi, pieces = rlc.cut_pieces(sdus, 0, start, end)
        case.pdu(bearer, rlc.MODE_AM, sn, fi, pieces, segment=True, so=start, lsf=end == sum(map(len, sdus)))
    check(case.model.held_ranges(bearer, 5) == [(0, 160)], "interleaved segments of SN 5 not joined")
    check(case.model.held_ranges(bearer, 6) == [(0, 150)], "interleaved segments of SN 6 not joined")
    expected += fifth + sixth
    check(case.sdus_of(bearer) == [], "filed segments must wait for SN 0")
    case.pdu(bearer, rlc.MODE_AM, 0, 0, first)
    check(case.sdus_of(bearer) == expected, "segments filed behind SN 0 not delivered once in order")
    case.query(bearer)
    case.counters()
    return case


def reestablish_held():
    case = Case(
        "reestablish_held",
        "Re-establishment of a UM10 and an AM bearer that hold SNs behind a gap, with an SDU "
        "open across the gap: held SDUs delivered, an abort at the missing SN, the window "
        "back at 0. New PDUs with the SNs that were held are then taken as new.",
        seed=110)
    um, am = 20, 21
    case.setup(um, rlc.MODE_UM10)
    case.setup(am, rlc.MODE_AM)
    for bearer, mode in ((um, rlc.MODE_UM10), (am, rlc.MODE_AM)):
        first, opened, tail, second, third = sdus_of_sizes(case, [70, 200, 40, 90, 150])
        case.pdu(bearer, mode, 0, 0, [first])
        case.pdu(bearer, mode, 1, 1, [opened[:120]])
        case.pdu(bearer, mode, 3, 2, [tail, second])
        case.pdu(bearer, mode, 4, 0, [third])
        case.query(bearer)
        case.config(bearer, rlc.OP_REESTABLISH)
        check(case.aborts_of(bearer) == [2], "re-establishment must abort at the missing SN 2")
        check(case.sdus_of(bearer) == [first, second, third], "re-establishment delivered the wrong SDUs")
        case.query(bearer)
        fresh = sdus_of_sizes(case, [33, 66, 99, 132, 165])
        for sn in (3, 4, 0, 1, 2):
            case.pdu(bearer, mode, sn, 0, [fresh[sn]])
        check(case.sdus_of(bearer)[3:] == fresh, "SNs after re-establishment hit stale entries")
        case.query(bearer)
    case.counters()
    return case


def um5_wrap_pdcp_stall():
    case = Case(
        "um5_wrap_pdcp_stall",
        "A UM5 bearer runs 40 in-order PDUs, wrapping its SN space, while PDCP is stalled. "
        "No SN may land on an entry that delivery has not removed, so every SDU comes out "
        "once and in order. PDCP is stalled for 6,000 clk_core cycles from the first PDU, "
        "whether or not the MAC is held back meanwhile.",
        seed=111)
    bearer = 30
    case.setup(bearer, rlc.MODE_UM5)
    case.stall_pdcp(6000)
    source = SduSource(case.rng, lambda: case.rng.randrange(20, 200))
    for index in range(40):
        fi, pieces = source.take(case.rng.randrange(30, 130), close=index == 39)
        case.pdu(bearer, rlc.MODE_UM5, index % 32, fi, pieces)
    check(case.sdus_of(bearer) == source.sdus, "UM5 stream not delivered whole")
    case.query(bearer)
    return case


def release_after_pdu():
    case = Case(
        "release_after_pdu",
        "Release packets right behind in-order PDUs of their bearer: the PDUs' SDUs come "
        "before the response. PDUs to the released bearer are dropped, query and "
        "re-establishment answer not set up, and a new set up starts from SN 0.",
        seed=115)
    um, am = 40, 41
    case.setup(um, rlc.MODE_UM10)
    case.setup(am, rlc.MODE_AM)
    case.pdu(um, rlc.MODE_UM10, 0, 0, sdus_of_sizes(case, [500]))
    case.config(um, rlc.OP_RELEASE)
    case.pdu(am, rlc.MODE_AM, 0, 0, sdus_of_sizes(case, [100, 20]))
    case.pdu(am, rlc.MODE_AM, 1, 0, sdus_of_sizes(case, [300]))
    case.config(am, rlc.OP_RELEASE)
    case.pdu(um, rlc.MODE_UM10, 1, 0, sdus_of_sizes(case, [64]))
    case.query(um)
    case.config(um, rlc.OP_REESTABLISH)
    case.config(am, rlc.OP_RELEASE)
    case.setup(um, rlc.MODE_UM10)
    case.pdu(um, rlc.MODE_UM10, 0, 0, sdus_of_sizes(case, [77]))
    case.config(um, rlc.OP_RELEASE, idle=0)
    case.config(um, 9)
    case.counters()
    check(len(case.sdus_of(um)) == 2 and len(case.sdus_of(am)) == 3, "release lost SDUs")
    return case


def pdu_length_limit():
    case = Case(
        "pdu_length_limit",
        "PDUs of 9,600 bytes are taken and of 9,601 bytes dropped, on a UM10 bearer (the "
        "gap is skipped at t-Reordering expiry) and an AM bearer (the SN is retransmitted "
        "at 9,600 bytes and completes an SDU of 10,598 bytes).",
        seed=116)
    um, am = 50, 51
    case.setup(um, rlc.MODE_UM10, t_reordering=1)
    case.setup(am, rlc.MODE_AM)
    big = case.random_bytes(9598)
    check(len(case.pdu(um, rlc.MODE_UM10, 0, 0, [big])) == 9600, "UM10 PDU must be 9,600 bytes")
    check(len(case.pdu(um, rlc.MODE_UM10, 1, 0, [case.random_bytes(9599)])) == 9601, "must be 9,601 bytes")
    small = case.random_bytes(40)
    case.pdu(um, rlc.MODE_UM10, 2, 0, [small])
    case.tick()
    check(case.sdus_of(um) == [big, small], "UM10 limit case failed")

    long_sdu = case.random_bytes(9598 + 1000)
    whole = case.random_bytes(8596)
    data = case.pdu(am, rlc.MODE_AM, 0, 1, [long_sdu[:9598]])
    check(len(data) == 9600, "AM PDU must be 9,600 bytes")
    data = case.pdu(am, rlc.MODE_AM, 1, 2, [long_sdu[9598:], whole + b"\0"])
    check(len(data) == 9601, "AM PDU must be 9,601 bytes")
    data = case.pdu(am, rlc.MODE_AM, 1, 2, [long_sdu[9598:], whole])
    check(len(data) == 9600, "AM PDU must be 9,600 bytes")
    check(case.sdus_of(am) == [long_sdu, whole], "AM limit case failed")
    case.query(um)
    case.query(am)
    case.counters()
    return case


def um5_slow_axi_id():
    case = Case(
        "um5_slow_axi_id",
        "An in-order UM5 stream of 48 PDUs of 96 bytes with four pieces each, back to back, "
        "while the write responses of one AXI ID come late. Records must reach the window "
        "in packet order, so every SDU comes out. Every write response of AXI ID 0 comes "
        "150 clk_core cycles after its burst.",
        seed=121)
    bearer = 60
    case.write_latency(0, 150)
    case.setup(bearer, rlc.MODE_UM5)
    expected = []
    carry = None
    for index in range(48):
        cuts = sorted(case.rng.sample(range(8, 83), 3))
        sizes = [b - a for a, b in zip([0] + cuts, cuts + [90])]
        pieces = sdus_of_sizes(case, sizes)
        fi = (2 if carry is not None else 0) | (1 if index < 47 and case.rng.random() < 0.7 else 0)
        data = case.pdu(bearer, rlc.MODE_UM5, index % 32, fi, pieces)
        check(len(data) == 96, "UM5 PDUs must be 96 bytes")
        expected.append(pieces[0] if carry is None else carry + pieces[0])
        expected += pieces[1:3]
        carry = pieces[3] if fi & 1 else None
        if carry is None:
            expected.append(pieces[3])
    check(case.sdus_of(bearer) == expected, "UM5 stream not delivered whole")
    case.query(bearer)
    case.counters()
    return case


def am_sdus_60(case):
    return sdus_of_sizes(case, [60] * 153)


def send_split(case, bearer, sn, sdus, split, idle_wait=0):
    total = sum(len(sdu) for sdu in sdus)
    for start, end in ((0, split), (split, total)):
        if idle_wait:
            case.wait(idle_wait)
        fi, pieces = rlc.cut_pieces(sdus, 0, start, end)
        check(len(pieces) - 1 <= rlc.MAX_LIS, "segment needs too many LIs")
        case.pdu(bearer, rlc.MODE_AM, sn, fi, pieces, segment=True, so=start, lsf=end == total)


def many_lis():
    case = Case(
        "many_lis",
        "A 9,410-byte AM PDU with 153 SDUs of 60 bytes needs 152 LIs. The E-UTRA RLC "
        "specification makes it a legal PDU, but the block takes at most 127 LIs, so it is "
        "dropped (PDUs dropped counter) and its SDUs arrive when the SN is retransmitted as "
        "two segments of 78 and 76 pieces. PDUs with 127 LIs are taken and with 128 dropped.",
        seed=122)
    bearer = 70
    case.setup(bearer, rlc.MODE_AM)
    sdus = am_sdus_60(case)
    check(len(case.pdu(bearer, rlc.MODE_AM, 0, 0, sdus)) == 9410, "PDU must be 9,410 bytes")
    check(case.model.counters[rlc.COUNTER_DROPPED] == 1, "152 LIs must be dropped")
    send_split(case, bearer, 0, sdus, 4650)
    at_limit = sdus_of_sizes(case, [8] * 128)
    case.pdu(bearer, rlc.MODE_AM, 1, 0, at_limit)
    case.pdu(bearer, rlc.MODE_AM, 2, 0, sdus_of_sizes(case, [8] * 129))
    check(case.sdus_of(bearer) == sdus + at_limit, "many-LI case failed")
    case.query(bearer)
    case.counters()
    return case


def lower_edge_segments():
    case = Case(
        "lower_edge_segments",
        "An AM bearer's SN 0, a 9,410-byte PDU with 153 SDUs of 60 bytes, is dropped for its "
        "152 LIs, and SN 1 to 115 are filed with 1,840 pages, which leaves the pool eight "
        "descriptors above its reserve of 200, as close as the engines' indexes fetched ahead "
        "allow without a refusal. SN 0 then comes as two segments of 78 and 76 pages, 6,000 "
        "cycles apart. Neither fits above the reserve, so each must be taken into it and "
        "streamed at once. The SN completes, the window drains and every SDU comes out.",
        seed=124)
    bearer = 80
    case.setup(bearer, rlc.MODE_AM)
    lost = am_sdus_60(case)
    check(len(case.pdu(bearer, rlc.MODE_AM, 0, 0, lost)) == 9410, "PDU must be 9,410 bytes")
    filed = []
    for sn in range(1, 116):
        sdus = sdus_of_sizes(case, [8] * 16)
        filed += sdus
        case.pdu(bearer, rlc.MODE_AM, sn, 0, sdus)
    spare = DESCRIPTORS - RESERVE - len(filed)
    check(2 * ENGINES <= spare < 2 * ENGINES + 16, "filed pages must stop one PDU short of the reserve")
    send_split(case, bearer, 0, lost, 4650, idle_wait=6000)
    check(case.sdus_of(bearer) == lost + filed, "lower-edge segment case failed")
    check(case.model.window(bearer) == (116, 116, 116), "window not drained")
    case.query(bearer)
    case.counters()
    return case


def lower_edge_streaming():
    case = Case(
        "lower_edge_streaming",
        "Segments of an AM bearer's lower-edge SN stream to PDCP as they arrive: whole SDUs "
        "and the start of the next leave before a query, a segment starting below the "
        "delivered offset is trimmed there, one leaving a gap is filed, and the segment that "
        "closes the gap streams the held range with it. A poll on delivered bytes counts as a "
        "duplicate, and the last segment completes the SN and lets the SN filed behind it out. "
        "Re-establishment with an SDU streamed in part aborts it at that SN, release aborts it "
        "at VR(H), and a new set up starts with nothing delivered.",
        seed=125)
    streamed, reestablished, released = 140, 141, 142
    for bearer in (streamed, reestablished, released):
        case.setup(bearer, rlc.MODE_AM)

    # streaming, trimming and the join with a held range
    zero = sdus_of_sizes(case, [100, 300, 200, 150])
    one = sdus_of_sizes(case, [80])
    case.pdu(streamed, rlc.MODE_AM, 1, 0, one)
    plan = [(0, 250), (500, 650), (200, 420), (420, 500)]
    for start, end in plan:
        fi, pieces = rlc.cut_pieces(zero, 0, start, end)
        case.pdu(streamed, rlc.MODE_AM, 0, fi, pieces, segment=True, so=start, lsf=False)
        case.query(streamed)
        if (start, end) == (0, 250):
            check(case.sdus_of(streamed) == zero[:1] and case.model.delivered(streamed) == 250,
                  "first segment must stream its whole SDU and part of the next")
        if (start, end) == (500, 650):
            check(case.model.held_ranges(streamed, 0) == [(500, 650)], "gap segment not filed")
        if (start, end) == (200, 420):
            check(case.sdus_of(streamed) == zero[:2] and case.model.delivered(streamed) == 420,
                  "segment not trimmed at the delivered offset")
    check(case.sdus_of(streamed) == zero[:3] and case.model.delivered(streamed) == 650,
          "held range not joined to the run")
    fi, pieces = rlc.cut_pieces(zero, 0, 120, 380)
    case.pdu(streamed, rlc.MODE_AM, 0, fi, pieces, segment=True, so=120, lsf=False, poll=True)
    fi, pieces = rlc.cut_pieces(zero, 0, 650, 750)
    case.pdu(streamed, rlc.MODE_AM, 0, fi, pieces, segment=True, so=650, lsf=True)
    check(case.sdus_of(streamed) == zero + one, "last segment did not complete the SN")
    check(case.model.window(streamed) == (2, 2, 2) and case.model.delivered(streamed) == 0,
          "lower edge did not move on completion")
    case.query(streamed)

    # re-establishment with a partly delivered sn
    zero = sdus_of_sizes(case, [100, 200])
    two = sdus_of_sizes(case, [50])
    fi, pieces = rlc.cut_pieces(zero, 0, 0, 150)
    case.pdu(reestablished, rlc.MODE_AM, 0, fi, pieces, segment=True, so=0, lsf=False)
    fi, pieces = rlc.cut_pieces(zero, 0, 200, 300)
    case.pdu(reestablished, rlc.MODE_AM, 0, fi, pieces, segment=True, so=200, lsf=True)
    case.pdu(reestablished, rlc.MODE_AM, 2, 0, two)
    case.config(reestablished, rlc.OP_REESTABLISH)
    check(case.aborts_of(reestablished) == [0], "re-establishment must abort at the partly delivered SN")
    check(case.sdus_of(reestablished) == zero[:1] + two, "re-establishment delivered the wrong SDUs")
    fresh = sdus_of_sizes(case, [70, 90])
    for start, end in ((0, 100), (100, 160)):
        fi, pieces = rlc.cut_pieces(fresh, 0, start, end)
        case.pdu(reestablished, rlc.MODE_AM, 0, fi, pieces, segment=True, so=start, lsf=end == 160)
        case.query(reestablished)
    check(case.sdus_of(reestablished)[-2:] == fresh, "SN 0 after re-establishment not taken as new")

    # release, then a new set up with nothing delivered
    zero = sdus_of_sizes(case, [60, 240])
    fi, pieces = rlc.cut_pieces(zero, 0, 0, 150)
    case.pdu(released, rlc.MODE_AM, 0, fi, pieces, segment=True, so=0, lsf=False)
    case.pdu(released, rlc.MODE_AM, 3, 0, sdus_of_sizes(case, [30]))
    case.config(released, rlc.OP_RELEASE)
    check(case.aborts_of(released) == [4], "release must abort at VR(H)")
    case.setup(released, rlc.MODE_AM)
    fi, pieces = rlc.cut_pieces(zero, 0, 100, 300)
    case.pdu(released, rlc.MODE_AM, 0, fi, pieces, segment=True, so=100, lsf=True)
    check(case.model.held_ranges(released, 0) == [(100, 300)], "set up must start with nothing delivered")
    fi, pieces = rlc.cut_pieces(zero, 0, 0, 100)
    case.pdu(released, rlc.MODE_AM, 0, fi, pieces, segment=True, so=0, lsf=False)
    check(case.sdus_of(released) == zero[:1] + zero, "SN after set up not delivered whole")
    for bearer in (streamed, reestablished, released):
        case.query(bearer)
    case.counters()
    return case


def segment_trim():
    case = Case(
        "segment_trim",
        "Held bytes [40,60) of an AM SN are covered by a new segment [0,100) without LSF: "
        "the held range is replaced and every byte comes out once. Trimming at both ends "
        "([0,50) and [120,160) held, [30,140) new) and at one end while covering two held "
        "ranges.",
        seed=126)
    bearer = 90
    case.setup(bearer, rlc.MODE_AM)
    plans = [
        ([30, 90, 30], [(40, 60), (0, 100), (100, 150)]),
        ([70, 130], [(0, 50), (120, 160), (30, 140), (160, 200)]),
        ([25, 50, 25], [(10, 20), (30, 40), (60, 80), (0, 70), (80, 100)]),
    ]
    expected = []
    for sn, (sizes, cuts) in enumerate(plans):
        sdus = sdus_of_sizes(case, sizes)
        total = sum(sizes)
        for start, end in cuts:
            fi, pieces = rlc.cut_pieces(sdus, 0, start, end)
            case.pdu(bearer, rlc.MODE_AM, sn, fi, pieces, segment=True, so=start, lsf=end == total)
        expected += sdus
        check(case.sdus_of(bearer) == expected, f"trim plan {sn} failed")
    case.query(bearer)
    case.counters()
    return case


def am_timer_poll():
    case = Case(
        "am_timer_poll",
        "Status beats of an AM bearer with t-Reordering 2 ms: a poll on a filed PDU, "
        "expiry with a restart, a second expiry that moves VR(MS), a poll on a segment, "
        "and a PDU outside the window.",
        seed=130)
    bearer = 100
    case.setup(bearer, rlc.MODE_AM, t_reordering=2)
    sdus = sdus_of_sizes(case, [40, 50, 60, 70, 80])
    case.pdu(bearer, rlc.MODE_AM, 0, 0, [sdus[0]])
    case.pdu(bearer, rlc.MODE_AM, 2, 0, [sdus[2]])
    case.pdu(bearer, rlc.MODE_AM, 4, 0, [sdus[4]], poll=True)
    case.tick()
    case.tick()
    fi, pieces = rlc.cut_pieces([sdus[3]], 0, 0, 30)
    case.pdu(bearer, rlc.MODE_AM, 3, fi, pieces, segment=True, so=0, lsf=False, poll=True)
    case.tick()
    case.tick()
    case.pdu(bearer, rlc.MODE_AM, 600, 0, [case.random_bytes(20)])
    case.pdu(bearer, rlc.MODE_AM, 1, 0, [sdus[1]])
    fi, pieces = rlc.cut_pieces([sdus[3]], 0, 30, 70)
    case.pdu(bearer, rlc.MODE_AM, 3, fi, pieces, segment=True, so=30, lsf=True)
    check(case.sdus_of(bearer) == sdus, "AM timer case failed")
    status = [event for event in case.model.events if isinstance(event, rlc.Status)]
    check(len(status) == 4, "AM timer case must give four status beats")
    case.query(bearer)
    case.counters()
    return case


def clearing_and_status():
    case = Case(
        "clearing_and_status",
        "Set up again and release of bearers with an SDU open behind a gap give an abort "
        "at VR(UH) or VR(H). Polls on a PDU outside the window and on a duplicate give "
        "status beats without an SN, and a segment whose end contradicts the held bytes "
        "gives none. Three AM bearers that expire at one tick give their status beats in "
        "bearer order.",
        seed=131)
    um, am, late, low, middle = 130, 131, 2000, 7, 700
    case.setup(um, rlc.MODE_UM10)
    case.setup(am, rlc.MODE_AM)
    for bearer in (late, low, middle):
        case.setup(bearer, rlc.MODE_AM, t_reordering=1)

    # clearing with an open sdu
    opened, held = sdus_of_sizes(case, [90, 40])
    case.pdu(um, rlc.MODE_UM10, 0, 1, [opened[:50]])
    case.pdu(um, rlc.MODE_UM10, 2, 0, [held])
    case.setup(um, rlc.MODE_UM5)
    check(case.aborts_of(um) == [3], "set up must abort at VR(UH)")
    fresh = sdus_of_sizes(case, [20])
    case.pdu(um, rlc.MODE_UM5, 0, 0, fresh)
    case.pdu(am, rlc.MODE_AM, 0, 1, [opened[:60]])
    case.pdu(am, rlc.MODE_AM, 3, 0, [held])
    case.config(am, rlc.OP_RELEASE)
    check(case.aborts_of(am) == [4], "release must abort at VR(H)")
    case.pdu(am, rlc.MODE_AM, 1, 0, [held])
    case.query(am)

    # polls and a contradicting segment
    first, fifth = sdus_of_sizes(case, [30, 64])
    case.pdu(low, rlc.MODE_AM, 0, 0, [first])
    case.pdu(low, rlc.MODE_AM, 0, 0, [first], poll=True)
    case.pdu(low, rlc.MODE_AM, 5, 0, [fifth], poll=True)
    case.pdu(low, rlc.MODE_AM, 5, 0, [fifth], poll=True)
    fi, pieces = rlc.cut_pieces([fifth], 0, 10, 20)
    case.pdu(low, rlc.MODE_AM, 5, fi, pieces, segment=True, so=10, lsf=False)
    case.pdu(low, rlc.MODE_AM, 5, 1, [b"late" * 4], segment=True, so=60, lsf=True, poll=True)
    status = [event for event in case.model.events if isinstance(event, rlc.Status)]
    check(len(status) == 3, "polls must give three status beats")
    check(case.model.counters == [1, 2, 1, 1], "counters after the polls")

    # one tick, three expiries
    case.pdu(middle, rlc.MODE_AM, 1, 0, sdus_of_sizes(case, [25]))
    case.pdu(late, rlc.MODE_AM, 2, 0, sdus_of_sizes(case, [35]))
    case.tick()
    expired = [event.bearer for event in case.model.events
               if isinstance(event, rlc.Status) and event.beat >> 100 & 15 == rlc.STATUS_EXPIRED]
    check(expired == [low, middle, late], "expiry status beats must come in bearer order")
    for bearer, sns in ((low, range(1, 5)), (middle, [0]), (late, [0, 1])):
        for sn in sns:
            case.pdu(bearer, rlc.MODE_AM, sn, 0, sdus_of_sizes(case, [case.rng.randrange(10, 80)]))
        case.query(bearer)
    case.counters()
    return case


CASES = [
    duplicates_back_to_back,
    modes_interleaved,
    long_sdu_and_timeout,
    segment_orders,
    reestablish_held,
    um5_wrap_pdcp_stall,
    release_after_pdu,
    pdu_length_limit,
    um5_slow_axi_id,
    many_lis,
    lower_edge_segments,
    lower_edge_streaming,
    segment_trim,
    am_timer_poll,
    clearing_and_status,
]


def readme(cases):
    name_width = max(len(case.name) for case in cases)
    text_width = 64
    rule = "=" * name_width + " " + "=" * text_width
    table = [rule, "Case".ljust(name_width) + " Checks", rule]
    for case in cases:
        text = case.checks + (" " + case.bench if case.bench else "")
        lines = textwrap.wrap(text, text_width)
        table.append(case.name.ljust(name_width) + " " + lines[0])
        table += [" " * name_width + " " + line for line in lines[1:]]
    table.append(rule)
    return README_TEXT.format(table="\n".join(table))


README_TEXT = """\
Directed cases
==============

Each case is a stimulus file ``NAME.in`` and an expected-output file
``NAME.out``, read by the testbench with ``$readmemh``. Both are generated by
``gen_cases.py`` from the reference model in ``model/rlc_model.py`` and must
not be edited by hand. To change a case, change the generator and run
``python3 tests/cases/gen_cases.py``. The model's unit tests fail when a
committed file differs from what the generator writes.

File formats
------------

Every line holds one 64-bit word in hexadecimal. Payload bytes are packed
eight to a word, byte 0 in bits 63:56, with unused low bytes 0.

========= ==================================================================
Word      Stimulus (``NAME.in``)
========= ==================================================================
``A5``    packet: bits 55:48 kind (0 PDU, 1 configuration), 47:37 bearer,
          36:23 length in bytes, 22:7 idle clk_l2 cycles before the
          packet; followed by ceil(length/8) payload words
``B1``    wait: bits 31:0 clk_core cycles
``C3``    one ``ms_tick`` pulse
``D1``    stall: ``pdcp_ready`` held low for bits 31:0 clk_core cycles,
          while the following words go on
``D2``    latency: every write response of AXI ID bits 35:32 comes bits
          31:0 clk_core cycles after the last W beat of its burst
``FF``    end
========= ==================================================================

========= ==================================================================
Word      Expected output (``NAME.out``)
========= ==================================================================
``E1``    SDU: bits 47:37 bearer, 36:23 length in bytes; followed by
          ceil(length/8) payload words
``E2``    abort beat: bits 47:37 bearer, 9:0 SN
``E3``    configuration response: followed by ``pdcp_data[127:64]`` and
          ``pdcp_data[63:0]``
``E4``    status beat: followed by ``pdcp_data[127:64]`` and
          ``pdcp_data[63:0]``
``FF``    end
========= ==================================================================

The code of a word is its bits 63:56. The other bits of a header word that
are not listed are 0.

Running a case
--------------

Each case starts from reset with no bearer set up, the counters at 0 and the
millisecond count at 0, and begins with the configuration packets that it
needs. The testbench's usual port behaviour applies unless a ``D1`` or
``D2`` word changes it for the rest of the case. The stimulus words are
carried out in order. A packet is finished when its last beat has been
accepted, and a wait, a tick or a stall starts when every earlier packet
is finished. A wait counts clk_core cycles from there. Configuration
packets need no wait around them, because they take effect only after
every earlier PDU has been processed and its beats have left. Every tick
is preceded by a wait of {before} cycles, so that each PDU before it has
reached the window update, and followed by a wait of {after} cycles, the
10 us within which the timer checks of all 2,048 bearers end, before the
next PDU.

An SDU of a bearer is the bytes of its page beats from one with ``first``
set through the next one with ``last`` set. Release beats are not listed: the
testbench checks page ownership on its own. On each bearer, SDUs, abort beats
and status beats must arrive in the listed order. Entries of different
bearers between two configuration responses may arrive in any order. A
configuration response must arrive after every entry listed before it and
before every entry listed after it.

Cases
-----

{{table}}
""".format(before=f"{SETTLE_BEFORE_TICK:,}", after=f"{SETTLE_AFTER_TICK:,}")


def build_all():
    return [make() for make in CASES]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=HERE)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    cases = build_all()
    for case in cases:
        case.write(arguments.out)
    (arguments.out / "README.rst").write_text(readme(cases))


if __name__ == "__main__":
    main()
