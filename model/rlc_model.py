from dataclasses import dataclass, field

MODE_UM5 = 0
MODE_UM10 = 1
MODE_AM = 2

MAX_PDU_BYTES = 9600
MAX_LIS = 127
MAX_RANGES = 4
AM_MODULUS = 1024
AM_WINDOW = 512

KIND_PDU = 0
KIND_CONFIG = 1

OP_SETUP = 1
OP_RELEASE = 2
OP_REESTABLISH = 3
OP_QUERY = 4
OP_COUNTERS = 5

BEAT_ABORT = 3
BEAT_RESPONSE = 4
BEAT_STATUS = 5

RESPONSE_DONE = 0
RESPONSE_NOT_SET_UP = 1
RESPONSE_UNKNOWN_OPCODE = 2

STATUS_EXPIRED = 1
STATUS_POLL = 2

COUNTER_DROPPED = 0
COUNTER_DUPLICATE = 1
COUNTER_OUTSIDE = 2
COUNTER_SEGMENTS = 3
COUNTER_LIMIT = 65535


@dataclass(frozen=True)
class Sdu:
    bearer: int
    data: bytes


@dataclass(frozen=True)
class Abort:
    bearer: int
    sn: int


@dataclass(frozen=True)
class Response:
    bearer: int
    beat: int


@dataclass(frozen=True)
class Status:
    bearer: int
    beat: int


@dataclass
class ParsedPdu:
    sn: int
    fi: int
    pieces: list
    poll: bool = False
    segment: bool = False
    lsf: bool = True
    so: int = 0


class PduDropped(Exception):
    pass


def modulus_of(mode):
    return {MODE_UM5: 32, MODE_UM10: 1024, MODE_AM: AM_MODULUS}[mode]


# header encoding

def li_chain(lengths):
    bits = []
    for index, length in enumerate(lengths):
        if not 0 < length < 2048:
            raise ValueError(f"length indicator {length} out of range")
        extension = 1 if index + 1 < len(lengths) else 0
        bits.append((extension << 11) | length)
    value = 0
    for element in bits:
        value = (value << 12) | element
    width = 12 * len(bits)
    if width % 8:
        value <<= 4
        width += 4
    return value.to_bytes(width // 8, "big")


def build_pdu(mode, sn, fi, pieces, poll=False, segment=False, so=0, lsf=False):
    pieces = [bytes(piece) for piece in pieces]
    extension = 1 if len(pieces) > 1 else 0
    if mode == MODE_UM5:
        header = bytes([(fi << 6) | (extension << 5) | (sn & 0x1F)])
    elif mode == MODE_UM10:
        header = bytes([(fi << 3) | (extension << 2) | ((sn >> 8) & 3), sn & 0xFF])
    else:
        first = 0x80 | (int(segment) << 6) | (int(poll) << 5) | (fi << 3) | (extension << 2) | ((sn >> 8) & 3)
        header = bytes([first, sn & 0xFF])
        if segment:
            header += bytes([(int(lsf) << 7) | ((so >> 8) & 0x7F), so & 0xFF])
    lengths = [len(piece) for piece in pieces[:-1]]
    return header + li_chain(lengths) + b"".join(pieces)


def build_config(opcode, mode=0, t_reordering=0, tag=0):
    return bytes([opcode, mode, t_reordering, tag, 0, 0, 0, 0])


def cut_pieces(pieces, fi, start, end):
    """pieces and FI of the bytes [start, end) of a data field, as an AM segment carries them"""
    result = []
    starts_sdu = ends_sdu = False
    position = 0
    for index, piece in enumerate(pieces):
        piece_end = position + len(piece)
        low = max(start, position)
        high = min(end, piece_end)
        if low < high:
            result.append(piece[low - position:high - position])
            if low == start:
                starts_sdu = low == position and (index > 0 or not fi & 2)
            if high == end:
                ends_sdu = high == piece_end and (index + 1 < len(pieces) or not fi & 1)
        position = piece_end
    if not result or start < 0 or end > position:
        raise ValueError("segment outside the data field")
    cut_fi = (0 if starts_sdu else 2) | (0 if ends_sdu else 1)
    return cut_fi, result


# header decoding

def parse_pdu(mode, pdu):
    if len(pdu) > MAX_PDU_BYTES:
        raise PduDropped("longer than 9,600 bytes")
    fixed = {MODE_UM5: 1, MODE_UM10: 2, MODE_AM: 2}[mode]
    if len(pdu) < fixed:
        raise PduDropped("header cut short")
    first = pdu[0]
    poll = segment = False
    lsf = True
    so = 0
    if mode == MODE_UM5:
        fi = first >> 6
        extension = (first >> 5) & 1
        sn = first & 0x1F
    elif mode == MODE_UM10:
        fi = (first >> 3) & 3
        extension = (first >> 2) & 1
        sn = ((first & 3) << 8) | pdu[1]
    else:
        if not first & 0x80:
            raise PduDropped("control PDU")
        segment = bool(first & 0x40)
        poll = bool(first & 0x20)
        fi = (first >> 3) & 3
        extension = (first >> 2) & 1
        sn = ((first & 3) << 8) | pdu[1]
        if segment:
            fixed = 4
            if len(pdu) < fixed:
                raise PduDropped("header cut short")
            lsf = bool(pdu[2] & 0x80)
            so = ((pdu[2] & 0x7F) << 8) | pdu[3]

    # e/li chain
    lengths = []
    bit = fixed * 8
    while extension:
        if len(lengths) == MAX_LIS:
            raise PduDropped("more than 127 LIs")
        byte = bit // 8
        if byte + 2 > len(pdu):
            raise PduDropped("header cut short")
        window = (pdu[byte] << 8) | pdu[byte + 1]
        element = (window >> (4 - bit % 8)) & 0xFFF
        extension = element >> 11
        lengths.append(element & 0x7FF)
        bit += 12
    data = pdu[(bit + 7) // 8:]

    if any(length == 0 for length in lengths):
        raise PduDropped("LI of 0")
    if sum(lengths) >= len(data):
        raise PduDropped("LIs fill the data field")
    if so + len(data) > MAX_PDU_BYTES:
        raise PduDropped("segment ends past byte 9,600")
    pieces = []
    position = 0
    for length in lengths:
        pieces.append(data[position:position + length])
        position += length
    pieces.append(data[position:])
    return ParsedPdu(sn=sn, fi=fi, pieces=pieces, poll=poll, segment=segment, lsf=lsf, so=so)


# held bytes of one sn

def covered(ranges, start, end):
    return any(low <= start and end <= high for low, high in ranges)


def place_segment(ranges, start, end, delivered=None):
    """apply the segment rule; returns (outcome, filed ranges after, kept range, removed ranges, streamed run)

    delivered is given only for the lower-edge sn, whose bytes below it have left and trim like a
    held range. a kept range that joins them streams, together with the held ranges it reaches."""
    held = list(ranges)
    if delivered:
        held = [(0, delivered)] + held
    if covered(held, start, end):
        return "duplicate", list(ranges), None, [], None
    low, high = start, end
    for held_low, held_high in held:
        if held_low <= start < held_high:
            low = held_high
        if held_low < end <= held_high:
            high = held_low
    removed = [(a, b) for a, b in held if low <= a and b <= high]
    joined = []
    for a, b in sorted([r for r in held if r not in removed] + [(low, high)]):
        if joined and joined[-1][1] == a:
            joined[-1] = (joined[-1][0], b)
        else:
            joined.append((a, b))
    run = None
    filed = joined
    if delivered is not None:
        first_low, first_high = joined[0]
        if first_low == 0 and high <= first_high:
            run = (delivered, first_high)
        if run or delivered:
            filed = joined[1:]
    if len(filed) > MAX_RANGES:
        return "fifth", list(ranges), None, [], None
    return "placed", filed, (low, high), removed, run


@dataclass
class SnBuffer:
    ranges: list = field(default_factory=list)
    lsf_end: int = None
    cells: dict = field(default_factory=dict)

    def complete(self):
        return self.lsf_end is not None and self.ranges == [(0, self.lsf_end)]

    def contradicts(self, end, lsf):
        if self.lsf_end is not None and end > self.lsf_end:
            return True
        return lsf and bool(self.ranges) and end < self.ranges[-1][1]

    def write(self, parsed, low, high):
        position = parsed.so
        last = len(parsed.pieces) - 1
        for index, piece in enumerate(parsed.pieces):
            for offset, value in enumerate(piece):
                here = position + offset
                if low <= here < high:
                    starts = offset == 0 and (index > 0 or not parsed.fi & 2)
                    ends = offset == len(piece) - 1 and (index < last or not parsed.fi & 1)
                    self.cells[here] = (value, starts, ends)
            position += len(piece)

    def stream(self, start=0, end=None):
        end = self.ranges[0][1] if end is None else end
        return [self.cells[position] for position in range(start, end)]


@dataclass
class Bearer:
    mode: int
    t_reordering: int
    lower: int = 0
    high: int = 0
    reordering_sn: int = 0
    ms: int = 0
    running: bool = False
    started: int = 0
    delivered: int = 0
    open_sdu: bytearray = None
    held: dict = field(default_factory=dict)

    @property
    def modulus(self):
        return modulus_of(self.mode)


class RlcModel:

    def __init__(self):
        self.bearers = {}
        self.counters = [0, 0, 0, 0]
        self.now = 0
        self.events = []
        self.discards = []

    # helpers

    def _count(self, index):
        self.counters[index] = min(self.counters[index] + 1, COUNTER_LIMIT)

    def _discard(self, bearer, sn, reason):
        self.discards.append((bearer, sn, reason))

    def _abort_open(self, bearer_id, bearer, sn):
        if bearer.open_sdu is not None:
            self.events.append(Abort(bearer_id, sn))
            bearer.open_sdu = None

    def _stream(self, bearer_id, bearer, sn, buffer, start=0, end=None):
        orphan = False
        for value, starts, ends in buffer.stream(start, end):
            if starts:
                if bearer.open_sdu is not None:
                    self.events.append(Abort(bearer_id, sn))
                bearer.open_sdu = bytearray()
            if bearer.open_sdu is None:
                orphan = True
                continue
            bearer.open_sdu.append(value)
            if ends:
                self.events.append(Sdu(bearer_id, bytes(bearer.open_sdu)))
                bearer.open_sdu = None
        if orphan:
            self._discard(bearer_id, sn, "orphan")

    def _salvage(self, bearer_id, bearer, sn, buffer, start):
        cursor = start
        for low, high in buffer.ranges:
            if low != cursor:
                self._abort_open(bearer_id, bearer, sn)
            self._stream(bearer_id, bearer, sn, buffer, low, high)
            cursor = high
        if cursor != buffer.lsf_end:
            self._abort_open(bearer_id, bearer, sn)

    def _pass_sn(self, bearer_id, bearer, sn):
        buffer = bearer.held.pop(sn, None)
        start = bearer.delivered
        bearer.delivered = 0
        if buffer is None:
            self._abort_open(bearer_id, bearer, sn)
        elif buffer.complete():
            self._stream(bearer_id, bearer, sn, buffer, start)
        else:
            # only re-establishment walks over an incomplete sn; whole sdus in its ranges still go out
            self._salvage(bearer_id, bearer, sn, buffer, start)

    def _walk(self, bearer_id, bearer, target):
        while bearer.lower != target:
            self._pass_sn(bearer_id, bearer, bearer.lower)
            bearer.lower = (bearer.lower + 1) % bearer.modulus

    def _advance(self, bearer_id, bearer):
        start = bearer.lower
        while bearer.lower in bearer.held and bearer.held[bearer.lower].complete():
            self._pass_sn(bearer_id, bearer, bearer.lower)
            bearer.lower = (bearer.lower + 1) % bearer.modulus
        if bearer.mode == MODE_AM and bearer.lower != start:
            self._stream_edge(bearer_id, bearer)

    def _stream_edge(self, bearer_id, bearer):
        sn = bearer.lower
        buffer = bearer.held.get(sn)
        if buffer is None or not buffer.ranges or buffer.ranges[0][0] != 0:
            return
        low, high = buffer.ranges.pop(0)
        self._stream(bearer_id, bearer, sn, buffer, low, high)
        bearer.delivered = high
        if not buffer.ranges:
            del bearer.held[sn]

    def _status_beat(self, bearer_id, bearer, reason):
        beat = (BEAT_STATUS << 124) | (bearer_id << 113) | (reason << 100)
        beat |= (bearer.lower << 80) | (bearer.high << 70) | (bearer.ms << 60)
        self.events.append(Status(bearer_id, beat))

    # packets

    def packet(self, kind, bearer_id, data):
        if not 0 <= bearer_id < 2048:
            raise ValueError("bearer out of range")
        if kind == KIND_CONFIG:
            self._configure(bearer_id, bytes(data))
        else:
            self._receive(bearer_id, bytes(data))

    def _receive(self, bearer_id, pdu):
        bearer = self.bearers.get(bearer_id)
        try:
            if bearer is None:
                raise PduDropped("bearer not set up")
            parsed = parse_pdu(bearer.mode, pdu)
        except PduDropped as reason:
            self._count(COUNTER_DROPPED)
            self._discard(bearer_id, None, f"dropped: {reason}")
            return
        if bearer.mode == MODE_AM:
            handled = self._receive_am(bearer_id, bearer, parsed)
            if parsed.poll and handled:
                self._status_beat(bearer_id, bearer, STATUS_POLL)
        else:
            self._receive_um(bearer_id, bearer, parsed)

    def _receive_um(self, bearer_id, bearer, parsed):
        modulus = bearer.modulus
        window = modulus // 2
        sn = parsed.sn

        def offset(x, base=None):
            base = (bearer.high - window) if base is None else base
            return (x - base) % modulus

        # duplicate and outside
        if offset(sn) < window:
            if offset(sn) < offset(bearer.lower):
                self._count(COUNTER_OUTSIDE)
                self._discard(bearer_id, sn, "outside")
                return
            if sn in bearer.held:
                self._count(COUNTER_DUPLICATE)
                self._discard(bearer_id, sn, "duplicate")
                return

        # store
        buffer = SnBuffer()
        length = sum(len(piece) for piece in parsed.pieces)
        buffer.ranges = [(0, length)]
        buffer.lsf_end = length
        buffer.write(parsed, 0, length)
        bearer.held[sn] = buffer

        # window push
        if offset(sn) >= window:
            bearer.high = (sn + 1) % modulus
            base = (bearer.high - window) % modulus
            if offset(bearer.lower, base) >= window:
                self._walk(bearer_id, bearer, base)
        self._advance(bearer_id, bearer)
        self._um_timer(bearer)

    def _um_timer(self, bearer):
        modulus = bearer.modulus
        window = modulus // 2
        base = bearer.high - window

        def offset(x):
            return (x - base) % modulus

        if bearer.running:
            if offset(bearer.reordering_sn) <= offset(bearer.lower) or offset(bearer.reordering_sn) > window:
                bearer.running = False
        if not bearer.running and offset(bearer.high) > offset(bearer.lower):
            bearer.running = True
            bearer.reordering_sn = bearer.high
            bearer.started = self.now

    def _receive_am(self, bearer_id, bearer, parsed):
        sn = parsed.sn

        def offset(x):
            return (x - bearer.lower) % AM_MODULUS

        if offset(sn) >= AM_WINDOW:
            self._count(COUNTER_OUTSIDE)
            self._discard(bearer_id, sn, "outside")
            return True

        # segment rule, with the bytes already streamed at the lower edge
        length = sum(len(piece) for piece in parsed.pieces)
        start = parsed.so
        end = start + length
        buffer = bearer.held.get(sn, SnBuffer())
        delivered = bearer.delivered if sn == bearer.lower else None
        outcome, ranges, kept, removed, run = place_segment(buffer.ranges, start, end, delivered)
        if outcome == "duplicate":
            self._count(COUNTER_DUPLICATE)
            self._discard(bearer_id, sn, "duplicate")
            return True
        if buffer.contradicts(end, parsed.lsf):
            self._count(COUNTER_SEGMENTS)
            self._discard(bearer_id, sn, "end contradicts held bytes")
            return False
        if outcome == "fifth":
            self._count(COUNTER_SEGMENTS)
            self._discard(bearer_id, sn, "fifth range")
            return False
        buffer.ranges = ranges
        buffer.write(parsed, *kept)
        if parsed.lsf:
            buffer.lsf_end = end
        bearer.held[sn] = buffer
        for low, high in removed:
            self._discard(bearer_id, sn, f"replaced {low}-{high}")

        # a run from the delivered offset leaves at once; a complete sn goes the usual way
        if run is not None:
            if buffer.lsf_end == run[1]:
                buffer.ranges = [(0, run[1])]
            else:
                self._stream(bearer_id, bearer, sn, buffer, *run)
                bearer.delivered = run[1]
                if not buffer.ranges:
                    del bearer.held[sn]

        # window variables
        if offset(sn) >= offset(bearer.high):
            bearer.high = (sn + 1) % AM_MODULUS
        while bearer.ms in bearer.held and bearer.held[bearer.ms].complete():
            bearer.ms = (bearer.ms + 1) % AM_MODULUS
        self._advance(bearer_id, bearer)
        self._am_timer(bearer)
        return True

    def _am_timer(self, bearer):

        def offset(x):
            return (x - bearer.lower) % AM_MODULUS

        if bearer.running:
            if bearer.reordering_sn == bearer.lower or offset(bearer.reordering_sn) > AM_WINDOW:
                bearer.running = False
        if not bearer.running and offset(bearer.high) > 0:
            bearer.running = True
            bearer.reordering_sn = bearer.high
            bearer.started = self.now

    # timers

    def tick(self):
        self.now = (self.now + 1) % 256
        for bearer_id in sorted(self.bearers):
            bearer = self.bearers[bearer_id]
            if bearer.running and (self.now - bearer.started) % 256 >= bearer.t_reordering:
                self._expire(bearer_id, bearer)

    def _expire(self, bearer_id, bearer):
        bearer.running = False
        if bearer.mode == MODE_AM:
            sn = bearer.reordering_sn
            while sn in bearer.held and bearer.held[sn].complete():
                sn = (sn + 1) % AM_MODULUS
            bearer.ms = sn
            if (bearer.high - bearer.lower) % AM_MODULUS > (bearer.ms - bearer.lower) % AM_MODULUS:
                bearer.running = True
                bearer.reordering_sn = bearer.high
                bearer.started = self.now
            self._status_beat(bearer_id, bearer, STATUS_EXPIRED)
            return
        modulus = bearer.modulus
        target = bearer.reordering_sn
        while target in bearer.held:
            target = (target + 1) % modulus
        self._walk(bearer_id, bearer, target)
        window = modulus // 2
        base = bearer.high - window
        if (bearer.high - base) % modulus > (bearer.lower - base) % modulus:
            bearer.running = True
            bearer.reordering_sn = bearer.high
            bearer.started = self.now

    # configuration

    def _configure(self, bearer_id, packet):
        if len(packet) < 8:
            raise ValueError("configuration packet shorter than 8 bytes")
        opcode, mode, t_reordering, tag = packet[0], packet[1], packet[2], packet[3]
        bearer = self.bearers.get(bearer_id)
        status = RESPONSE_DONE
        fields = 0

        # clearing walks the lower edge up to VR(UH) or VR(H) and aborts there
        if opcode == OP_SETUP and mode not in (MODE_UM5, MODE_UM10, MODE_AM):
            status = RESPONSE_UNKNOWN_OPCODE
        elif opcode == OP_SETUP:
            if bearer is not None:
                self._abort_open(bearer_id, bearer, bearer.high)
            self.bearers[bearer_id] = Bearer(mode=mode, t_reordering=t_reordering)
        elif opcode == OP_RELEASE:
            if bearer is None:
                status = RESPONSE_NOT_SET_UP
            else:
                self._abort_open(bearer_id, bearer, bearer.high)
                del self.bearers[bearer_id]
        elif opcode == OP_REESTABLISH:
            if bearer is None:
                status = RESPONSE_NOT_SET_UP
            else:
                self._walk(bearer_id, bearer, bearer.high)
                self._abort_open(bearer_id, bearer, bearer.lower)
                self.bearers[bearer_id] = Bearer(mode=bearer.mode, t_reordering=bearer.t_reordering)
        elif opcode == OP_QUERY:
            if bearer is None:
                status = RESPONSE_NOT_SET_UP
            else:
                ms = bearer.ms if bearer.mode == MODE_AM else bearer.lower
                fields = (bearer.mode << 92) | (bearer.lower << 80) | (bearer.high << 70) | (ms << 60)
        elif opcode == OP_COUNTERS:
            for value in self.counters:
                fields = (fields << 16) | value
            self.counters = [0, 0, 0, 0]
        else:
            status = RESPONSE_UNKNOWN_OPCODE

        beat = (BEAT_RESPONSE << 124) | (bearer_id << 113) | (opcode << 104) | (tag << 96) | (status << 94) | fields
        self.events.append(Response(bearer_id, beat))

    # queries for tests

    def window(self, bearer_id):
        bearer = self.bearers[bearer_id]
        return bearer.lower, bearer.high, bearer.ms if bearer.mode == MODE_AM else bearer.lower

    def delivered(self, bearer_id):
        return self.bearers[bearer_id].delivered

    def held_ranges(self, bearer_id, sn):
        buffer = self.bearers[bearer_id].held.get(sn)
        return [] if buffer is None else list(buffer.ranges)
