import importlib.util
import pathlib

import pytest

import rlc_model as rlc
from rlc_model import Abort, Response, Sdu, Status

REPOSITORY = pathlib.Path(__file__).resolve().parents[1]


def setup(model, bearer, mode, t_reordering=255, tag=0):
    model.packet(rlc.KIND_CONFIG, bearer, rlc.build_config(rlc.OP_SETUP, mode, t_reordering, tag))
    model.events.clear()


def send(model, bearer, mode, sn, fi, pieces, **header):
    model.packet(rlc.KIND_PDU, bearer, rlc.build_pdu(mode, sn, fi, pieces, **header))


def configure(model, bearer, opcode, tag=0):
    model.packet(rlc.KIND_CONFIG, bearer, rlc.build_config(opcode, tag=tag))
    return model.events[-1]


def sdus(model):
    return [event.data for event in model.events if isinstance(event, Sdu)]


def send_segment(model, bearer, sn, data_pieces, start, end, poll=False):
    total = sum(len(piece) for piece in data_pieces)
    fi, pieces = rlc.cut_pieces(data_pieces, 0, start, end)
    send(model, bearer, rlc.MODE_AM, sn, fi, pieces, segment=True, so=start, lsf=end == total, poll=poll)


# header encoding, worked by hand

def test_um5_pdu_with_two_lis():
    # fi 00, e 1, sn 0; then e 1 li 5, e 0 li 3 in three bytes
    pdu = bytes.fromhex("20805003") + b"ABCDE" + b"xyz" + b"12"
    assert rlc.build_pdu(rlc.MODE_UM5, 0, 0, [b"ABCDE", b"xyz", b"12"]) == pdu
    parsed = rlc.parse_pdu(rlc.MODE_UM5, pdu)
    assert (parsed.sn, parsed.fi, parsed.pieces) == (0, 0, [b"ABCDE", b"xyz", b"12"])

    model = rlc.RlcModel()
    setup(model, 7, rlc.MODE_UM5)
    model.packet(rlc.KIND_PDU, 7, pdu)
    assert model.events == [Sdu(7, b"ABCDE"), Sdu(7, b"xyz"), Sdu(7, b"12")]
    assert model.window(7) == (1, 1, 1)


def test_odd_li_count_is_padded():
    assert rlc.li_chain([5, 3, 2]) == bytes.fromhex("8058030020")
    assert rlc.li_chain([5]) == bytes.fromhex("0050")


def test_um10_and_am_fixed_headers():
    # r 000, fi 01, e 0, sn 0x155
    assert rlc.build_pdu(rlc.MODE_UM10, 0x155, 1, [b"z"])[:2] == bytes([0x09, 0x55])
    # d/c 1, rf 1, p 1, fi 10, e 0, sn 0x3ff, lsf 1, so 0x1234
    header = rlc.build_pdu(rlc.MODE_AM, 0x3FF, 2, [b"z"], poll=True, segment=True, so=0x1234, lsf=True)[:4]
    assert header == bytes([0xF3, 0xFF, 0x92, 0x34])
    parsed = rlc.parse_pdu(rlc.MODE_AM, header + b"z")
    assert (parsed.sn, parsed.fi, parsed.poll, parsed.segment, parsed.lsf, parsed.so) == (0x3FF, 2, True, True, True, 0x1234)


def test_cut_pieces_framing():
    pieces = [b"a" * 50, b"b" * 200, b"c" * 50]
    assert rlc.cut_pieces(pieces, 0, 0, 100) == (1, [b"a" * 50, b"b" * 50])
    assert rlc.cut_pieces(pieces, 0, 200, 300) == (2, [b"b" * 50, b"c" * 50])
    assert rlc.cut_pieces(pieces, 0, 50, 250) == (0, [b"b" * 200])
    assert rlc.cut_pieces(pieces, 3, 0, 300)[0] == 3


# drops

@pytest.mark.parametrize("length, dropped", [(9600, False), (9601, True)])
def test_pdu_length_limit(length, dropped):
    model = rlc.RlcModel()
    setup(model, 1, rlc.MODE_UM10)
    send(model, 1, rlc.MODE_UM10, 0, 0, [bytes(length - 2)])
    assert model.counters[rlc.COUNTER_DROPPED] == int(dropped)
    assert len(sdus(model)) == int(not dropped)


@pytest.mark.parametrize("pieces, dropped", [(128, False), (129, True)])
def test_li_limit(pieces, dropped):
    model = rlc.RlcModel()
    setup(model, 1, rlc.MODE_AM)
    send(model, 1, rlc.MODE_AM, 0, 0, [bytes([n]) * 8 for n in range(pieces)])
    assert model.counters[rlc.COUNTER_DROPPED] == int(dropped)
    assert len(sdus(model)) == (0 if dropped else pieces)


def test_malformed_pdus_are_dropped():
    model = rlc.RlcModel()
    setup(model, 1, rlc.MODE_AM)
    good = rlc.build_pdu(rlc.MODE_AM, 0, 0, [b"abc", b"de"])
    control = bytes([good[0] & 0x7F]) + good[1:]
    zero_li = good[:2] + bytes([0x00, 0x00]) + good[4:]
    full_li = good[:2] + rlc.li_chain([5]) + good[4:]
    for pdu in (control, zero_li, full_li, good[:2]):
        model.packet(rlc.KIND_PDU, 1, pdu)
    model.packet(rlc.KIND_PDU, 2, good)
    assert model.counters[rlc.COUNTER_DROPPED] == 5
    assert model.events == []
    model.packet(rlc.KIND_PDU, 1, good)
    assert sdus(model) == [b"abc", b"de"]


# um windows and timers

def test_um10_gap_filled():
    model = rlc.RlcModel()
    setup(model, 3, rlc.MODE_UM10)
    send(model, 3, rlc.MODE_UM10, 0, 0, [b"zero"])
    send(model, 3, rlc.MODE_UM10, 2, 0, [b"two"])
    assert sdus(model) == [b"zero"]
    assert model.window(3) == (1, 3, 1)
    assert model.bearers[3].running
    send(model, 3, rlc.MODE_UM10, 1, 0, [b"one"])
    assert sdus(model) == [b"zero", b"one", b"two"]
    assert model.window(3) == (3, 3, 3)
    assert not model.bearers[3].running


def test_um_timer_expiry_skips_open_sdu():
    model = rlc.RlcModel()
    setup(model, 4, rlc.MODE_UM10, t_reordering=1)
    send(model, 4, rlc.MODE_UM10, 0, 1, [b"hello"])
    send(model, 4, rlc.MODE_UM10, 2, 2, [b"tail", b"next"])
    assert model.events == []
    model.tick()
    assert model.events == [Abort(4, 1), Sdu(4, b"next")]
    assert (4, 2, "orphan") in model.discards
    assert model.window(4) == (3, 3, 3)
    assert not model.bearers[4].running


def test_um_timer_restarts_while_gaps_remain():
    model = rlc.RlcModel()
    setup(model, 4, rlc.MODE_UM5, t_reordering=2)
    for sn in (0, 2, 4):
        send(model, 4, rlc.MODE_UM5, sn, 0, [bytes([sn]) * 3])
    model.tick()
    assert sdus(model) == [bytes(3)]
    model.tick()
    assert sdus(model)[1:] == [bytes([2]) * 3]
    assert model.bearers[4].running and model.bearers[4].reordering_sn == 5
    model.tick()
    model.tick()
    assert sdus(model)[2:] == [bytes([4]) * 3]
    assert model.window(4) == (5, 5, 5)


def test_t_reordering_zero_expires_at_next_tick():
    model = rlc.RlcModel()
    setup(model, 4, rlc.MODE_UM10, t_reordering=0)
    send(model, 4, rlc.MODE_UM10, 1, 0, [b"one"])
    assert model.events == []
    model.tick()
    assert model.events == [Sdu(4, b"one")]


def test_timer_count_wraps():
    model = rlc.RlcModel()
    setup(model, 4, rlc.MODE_UM10, t_reordering=10)
    for _ in range(250):
        model.tick()
    send(model, 4, rlc.MODE_UM10, 1, 0, [b"one"])
    for _ in range(9):
        model.tick()
    assert model.events == []
    model.tick()
    assert model.events == [Sdu(4, b"one")]


def test_um5_window_push_skips_and_counts():
    model = rlc.RlcModel()
    setup(model, 5, rlc.MODE_UM5)
    send(model, 5, rlc.MODE_UM5, 0, 1, [b"open"])
    send(model, 5, rlc.MODE_UM5, 2, 2, [b"end", b"two"])
    assert model.window(5) == (1, 3, 1)

    # sn 20 lies in [VR(UH) - 16, VR(UR)) = [19, 1), so it is behind the window
    send(model, 5, rlc.MODE_UM5, 20, 0, [b"behind"])
    assert model.counters[rlc.COUNTER_OUTSIDE] == 1

    # sn 18 pushes VR(UH) to 19, so sn 1 and 2 leave the window
    send(model, 5, rlc.MODE_UM5, 18, 0, [b"far"])
    assert model.events == [Abort(5, 1), Sdu(5, b"two")]
    assert model.window(5) == (3, 19, 3)
    send(model, 5, rlc.MODE_UM5, 18, 0, [b"far"])
    assert model.counters[rlc.COUNTER_DUPLICATE] == 1


def test_um5_runs_past_its_sn_space():
    model = rlc.RlcModel()
    setup(model, 6, rlc.MODE_UM5)
    for index in range(70):
        send(model, 6, rlc.MODE_UM5, index % 32, 0, [index.to_bytes(2, "big")])
    assert sdus(model) == [index.to_bytes(2, "big") for index in range(70)]
    assert model.counters == [0, 0, 0, 0]


def test_framing_conflict_aborts_at_new_sn():
    model = rlc.RlcModel()
    setup(model, 6, rlc.MODE_UM10)
    send(model, 6, rlc.MODE_UM10, 0, 1, [b"left open"])
    send(model, 6, rlc.MODE_UM10, 1, 0, [b"fresh"])
    assert model.events == [Abort(6, 1), Sdu(6, b"fresh")]


# am windows, segments and status

def test_am_segments_fill_a_hole():
    data = [bytes([1]) * 50, bytes([2]) * 200, bytes([3]) * 50]
    model = rlc.RlcModel()
    setup(model, 8, rlc.MODE_AM)
    send_segment(model, 8, 1, data, 0, 100)
    assert model.held_ranges(8, 1) == [(0, 100)]
    send_segment(model, 8, 1, data, 200, 300)
    assert model.held_ranges(8, 1) == [(0, 100), (200, 300)]
    send_segment(model, 8, 1, data, 100, 300)
    assert model.held_ranges(8, 1) == [(0, 300)]
    assert model.events == []
    send(model, 8, rlc.MODE_AM, 0, 0, [b"zero"])
    assert sdus(model) == [b"zero"] + data
    assert model.counters == [0, 0, 0, 0]
    assert model.window(8) == (2, 2, 2)


def test_am_segments_in_reverse_order():
    data = [bytes([4]) * 120, bytes([5]) * 180]
    model = rlc.RlcModel()
    setup(model, 8, rlc.MODE_AM)
    send_segment(model, 8, 1, data, 200, 300)
    send_segment(model, 8, 1, data, 0, 100)
    assert model.held_ranges(8, 1) == [(0, 100), (200, 300)]
    send_segment(model, 8, 1, data, 100, 200)
    send(model, 8, rlc.MODE_AM, 0, 0, [b"zero"])
    assert sdus(model) == [b"zero"] + data


def test_segment_covering_a_held_range_replaces_it():
    # bytes 40-59 held, then 0-99 without lsf, then the rest
    assert rlc.place_segment([(40, 60)], 0, 100) == ("placed", [(0, 100)], (0, 100), [(40, 60)], None)
    data = [bytes([6]) * 30, bytes([7]) * 90, bytes([8]) * 30]
    model = rlc.RlcModel()
    setup(model, 9, rlc.MODE_AM)
    send_segment(model, 9, 1, data, 40, 60)
    send_segment(model, 9, 1, data, 0, 100)
    assert model.held_ranges(9, 1) == [(0, 100)]
    assert (9, 1, "replaced 40-60") in model.discards
    send_segment(model, 9, 1, data, 100, 150)
    send(model, 9, rlc.MODE_AM, 0, 0, [b"zero"])
    assert sdus(model) == [b"zero"] + data


def test_segment_rule_cases():
    assert rlc.place_segment([(0, 50), (120, 160)], 30, 140) == ("placed", [(0, 160)], (50, 120), [], None)
    assert rlc.place_segment([(10, 20), (30, 40), (60, 80)], 0, 70) == (
        "placed", [(0, 80)], (0, 60), [(10, 20), (30, 40)], None)
    assert rlc.place_segment([(0, 50)], 0, 80) == ("placed", [(0, 80)], (50, 80), [], None)
    assert rlc.place_segment([(50, 100)], 20, 100) == ("placed", [(20, 100)], (20, 50), [], None)
    assert rlc.place_segment([(0, 30), (40, 50)], 42, 48)[0] == "duplicate"
    four = [(0, 10), (20, 30), (40, 50), (60, 70)]
    assert rlc.place_segment(four, 80, 90)[0] == "fifth"
    assert rlc.place_segment(four, 70, 90) == ("placed", [(0, 10), (20, 30), (40, 50), (60, 90)], (70, 90), [], None)


def test_segment_rule_at_the_lower_edge():
    # the first run from byte 0
    assert rlc.place_segment([], 0, 100, delivered=0) == ("placed", [], (0, 100), [], (0, 100))
    # trimmed against the delivered bytes, and the held range that follows joins the run
    assert rlc.place_segment([(200, 300)], 50, 200, delivered=100) == ("placed", [], (100, 200), [], (100, 300))
    # a held range covered on the way is removed
    assert rlc.place_segment([(150, 200)], 50, 300, delivered=100) == (
        "placed", [], (100, 300), [(150, 200)], (100, 300))
    # inside the delivered bytes
    assert rlc.place_segment([], 20, 80, delivered=100)[0] == "duplicate"
    # a gap remains
    assert rlc.place_segment([], 150, 200, delivered=100) == ("placed", [(150, 200)], (150, 200), [], None)
    # the delivered bytes take none of the four ranges
    three = [(120, 130), (140, 150), (160, 170)]
    assert rlc.place_segment(three, 180, 190, delivered=100)[:2] == ("placed", three + [(180, 190)])
    assert rlc.place_segment(three + [(180, 190)], 200, 210, delivered=100)[0] == "fifth"
    assert rlc.place_segment(three + [(180, 190)], 90, 110, delivered=100)[4] == (100, 110)
    # the model streams a range held from byte 0 when the edge moves onto its sn, so these states
    # are not reached through packets
    assert rlc.place_segment([(0, 50)], 50, 80, delivered=0) == ("placed", [], (50, 80), [], (0, 80))
    assert rlc.place_segment([(0, 50)], 60, 80, delivered=0) == ("placed", [(0, 50), (60, 80)], (60, 80), [], None)


def test_fifth_range_and_empty_segment_are_counted():
    data = [bytes([9]) * 35, bytes([10]) * 65]
    model = rlc.RlcModel()
    setup(model, 10, rlc.MODE_AM)
    for start, end in [(0, 10), (20, 30), (40, 50), (60, 70), (80, 90)]:
        send_segment(model, 10, 1, data, start, end)
    assert model.held_ranges(10, 1) == [(0, 10), (20, 30), (40, 50), (60, 70)]
    assert model.counters[rlc.COUNTER_SEGMENTS] == 1
    send_segment(model, 10, 1, data, 20, 30)
    assert model.counters[rlc.COUNTER_DUPLICATE] == 1
    send_segment(model, 10, 1, data, 5, 95)
    assert model.events == []
    send_segment(model, 10, 1, data, 95, 100)
    send(model, 10, rlc.MODE_AM, 0, 0, [b"zero"])
    assert sdus(model) == [b"zero"] + data


def test_segment_end_contradictions_are_dropped():
    data = [bytes([11]) * 100]
    model = rlc.RlcModel()
    setup(model, 10, rlc.MODE_AM)
    send_segment(model, 10, 0, data, 50, 100)
    fi, pieces = rlc.cut_pieces(data, 0, 0, 80)
    send(model, 10, rlc.MODE_AM, 0, fi, pieces, segment=True, so=0, lsf=True, poll=True)
    send(model, 10, rlc.MODE_AM, 0, 3, [b"x" * 10], segment=True, so=100, lsf=False, poll=True)
    assert model.counters[rlc.COUNTER_SEGMENTS] == 2
    assert model.events == []
    assert model.held_ranges(10, 0) == [(50, 100)]
    send(model, 10, rlc.MODE_AM, 0, 0, [b"y"], segment=True, so=9600, lsf=True)
    assert model.counters[rlc.COUNTER_DROPPED] == 1
    send_segment(model, 10, 0, data, 0, 50)
    assert sdus(model) == data


# lower-edge streaming

def test_partial_sdu_streamed_then_completed():
    first, second = bytes([20]) * 100, bytes([21]) * 150
    model = rlc.RlcModel()
    setup(model, 30, rlc.MODE_AM)
    send_segment(model, 30, 0, [first, second], 0, 150)
    assert model.events == [Sdu(30, first)]
    assert model.bearers[30].open_sdu == second[:50]
    assert model.delivered(30) == 150
    assert model.held_ranges(30, 0) == []
    assert model.window(30) == (0, 1, 0)
    send_segment(model, 30, 0, [first, second], 150, 250)
    assert model.events == [Sdu(30, first), Sdu(30, second)]
    assert model.delivered(30) == 0
    assert model.window(30) == (1, 1, 1)
    assert model.counters == [0, 0, 0, 0]


def test_held_range_joined_after_streaming():
    data = [bytes([22]) * 120, bytes([23]) * 130, bytes([24]) * 150]
    model = rlc.RlcModel()
    setup(model, 31, rlc.MODE_AM)
    send_segment(model, 31, 0, data, 0, 100)
    send_segment(model, 31, 0, data, 200, 300)
    send_segment(model, 31, 0, data, 350, 400)
    assert model.events == []
    assert model.held_ranges(31, 0) == [(200, 300), (350, 400)]
    assert model.delivered(31) == 100

    # the run reaches the first held range and stops at the next gap
    send_segment(model, 31, 0, data, 100, 200)
    assert sdus(model) == data[:2]
    assert model.delivered(31) == 300
    assert model.held_ranges(31, 0) == [(350, 400)]
    send_segment(model, 31, 0, data, 300, 350)
    assert sdus(model) == data
    assert model.window(31) == (1, 1, 1)
    assert model.delivered(31) == 0


def test_segment_trimmed_against_delivered():
    data = [bytes([25]) * 90, bytes([26]) * 110, bytes([27]) * 60]
    model = rlc.RlcModel()
    setup(model, 32, rlc.MODE_AM)
    send_segment(model, 32, 0, data, 0, 150)
    send_segment(model, 32, 0, data, 170, 190)

    # bytes below 150 have left, so only [150, 260) is new and the held range inside it goes
    send_segment(model, 32, 0, data, 100, 260)
    assert (32, 0, "replaced 170-190") in model.discards
    assert sdus(model) == data
    assert model.window(32) == (1, 1, 1)
    assert model.counters == [0, 0, 0, 0]


def test_delivered_bytes_are_duplicates():
    data = [bytes([28]) * 200]
    model = rlc.RlcModel()
    setup(model, 33, rlc.MODE_AM)
    send_segment(model, 33, 0, data, 0, 120, poll=True)
    send_segment(model, 33, 0, data, 30, 90, poll=True)
    send_segment(model, 33, 0, data, 0, 120)
    assert model.counters[rlc.COUNTER_DUPLICATE] == 2
    assert [event.beat >> 100 & 15 for event in model.events] == [2, 2]
    assert model.delivered(33) == 120
    send_segment(model, 33, 0, data, 60, 200)
    assert sdus(model) == data


def test_segment_leaving_a_gap_is_filed():
    data = [bytes([29]) * 80, bytes([30]) * 220]
    model = rlc.RlcModel()
    setup(model, 34, rlc.MODE_AM)
    send_segment(model, 34, 0, data, 0, 100)
    send_segment(model, 34, 0, data, 180, 300)
    assert sdus(model) == data[:1]
    assert model.held_ranges(34, 0) == [(180, 300)]
    assert model.delivered(34) == 100
    send(model, 34, rlc.MODE_AM, 1, 0, [b"one"])
    assert model.window(34) == (0, 2, 0)
    assert sdus(model) == data[:1]

    # a whole pdu is cut at both ends, joins the held range and completes the sn
    send(model, 34, rlc.MODE_AM, 0, 0, data)
    assert sdus(model) == data + [b"one"]
    assert model.window(34) == (2, 2, 2)
    assert model.delivered(34) == 0


def test_lower_edge_moves_on_completion():
    zero = [bytes([31]) * 100, bytes([32]) * 100]
    one = [bytes([33]) * 40, bytes([34]) * 80]
    model = rlc.RlcModel()
    setup(model, 35, rlc.MODE_AM)
    send_segment(model, 35, 0, zero, 0, 150)
    send_segment(model, 35, 1, one, 0, 50)
    send_segment(model, 35, 2, [b"two"], 0, 3)
    assert model.held_ranges(35, 1) == [(0, 50)]
    send_segment(model, 35, 0, zero, 150, 200)
    assert model.window(35) == (1, 3, 1)

    # sn 1 streams its held bytes as soon as it becomes the lower edge
    assert sdus(model) == zero + one[:1]
    assert model.delivered(35) == 50
    assert model.held_ranges(35, 1) == []
    send_segment(model, 35, 1, one, 50, 90)
    assert sdus(model) == zero + one[:1]
    assert model.delivered(35) == 90
    send_segment(model, 35, 1, one, 90, 120)
    assert sdus(model) == zero + one + [b"two"]
    assert model.window(35) == (3, 3, 3)


def test_lower_edge_move_streams_held_segment():
    zero = [bytes([40]) * 80]
    one = [bytes([41]) * 60, bytes([42]) * 100]
    model = rlc.RlcModel()
    setup(model, 40, rlc.MODE_AM, t_reordering=50)
    assert rlc.cut_pieces(one, 0, 0, 70) == (1, [one[0], one[1][:10]])
    send_segment(model, 40, 1, one, 0, 70)
    assert model.events == []
    send(model, 40, rlc.MODE_AM, 0, 0, zero)
    assert model.events == [Sdu(40, zero[0]), Sdu(40, one[0])]
    assert model.bearers[40].open_sdu == one[1][:10]
    assert model.delivered(40) == 70
    assert model.held_ranges(40, 1) == []
    assert model.window(40) == (1, 2, 1)
    send_segment(model, 40, 1, one, 70, 160)
    assert sdus(model) == zero + one
    assert model.window(40) == (2, 2, 2)
    assert model.delivered(40) == 0


def test_lower_edge_move_stops_at_a_gap():
    zero = [bytes([43]) * 80]
    one = [bytes([44]) * 60, bytes([45]) * 100]
    model = rlc.RlcModel()
    setup(model, 41, rlc.MODE_AM, t_reordering=50)
    send_segment(model, 41, 1, one, 0, 70)
    send_segment(model, 41, 1, one, 100, 160)
    send(model, 41, rlc.MODE_AM, 2, 0, [b"two"])
    send(model, 41, rlc.MODE_AM, 0, 0, zero)
    assert sdus(model) == zero + one[:1]
    assert model.delivered(41) == 70
    assert model.held_ranges(41, 1) == [(100, 160)]
    assert model.window(41) == (1, 3, 1)

    # the segment that closes the gap completes sn 1 and lets sn 2 out
    send_segment(model, 41, 1, one, 60, 100)
    assert sdus(model) == zero + one + [b"two"]
    assert model.window(41) == (3, 3, 3)
    assert model.counters == [0, 0, 0, 0]


def test_reestablish_with_a_partly_delivered_sn():
    zero = [bytes([35]) * 100, bytes([36]) * 100]
    model = rlc.RlcModel()
    setup(model, 36, rlc.MODE_AM)
    send_segment(model, 36, 0, zero, 0, 150)
    send_segment(model, 36, 0, zero, 180, 200)
    send(model, 36, rlc.MODE_AM, 1, 2, [b"tail", b"next"])
    model.events.clear()
    response = configure(model, 36, rlc.OP_REESTABLISH)

    # the open sdu is aborted at the gap, so the bytes held after it and the tail in sn 1 are orphans
    assert model.events == [Abort(36, 0), Sdu(36, b"next"), response]
    assert (36, 0, "orphan") in model.discards
    assert (36, 1, "orphan") in model.discards
    assert model.window(36) == (0, 0, 0)
    assert model.delivered(36) == 0
    send_segment(model, 36, 0, zero, 0, 200)
    assert sdus(model) == [b"next"] + zero


@pytest.mark.parametrize("opcode", [rlc.OP_RELEASE, rlc.OP_SETUP])
def test_clearing_a_partly_delivered_sn(opcode):
    zero = [bytes([37]) * 100, bytes([38]) * 100]
    model = rlc.RlcModel()
    setup(model, 37, rlc.MODE_AM)
    send_segment(model, 37, 0, zero, 0, 150)
    send(model, 37, rlc.MODE_AM, 4, 0, [b"four"])
    model.events.clear()
    model.packet(rlc.KIND_CONFIG, 37, rlc.build_config(opcode, rlc.MODE_AM))
    assert model.events[0] == Abort(37, 5)
    assert len(model.events) == 2 and isinstance(model.events[1], Response)
    if opcode == rlc.OP_SETUP:
        assert model.delivered(37) == 0
        send_segment(model, 37, 0, zero, 100, 200)
        assert model.delivered(37) == 0
        assert model.held_ranges(37, 0) == [(100, 200)]


def test_streamed_part_inside_a_closed_sdu_is_an_orphan():
    model = rlc.RlcModel()
    setup(model, 39, rlc.MODE_AM)
    send(model, 39, rlc.MODE_AM, 0, 0, [b"whole"], segment=True, so=0, lsf=False)
    send(model, 39, rlc.MODE_AM, 0, 3, [b"tail", b"next"], segment=True, so=5, lsf=False)
    assert sdus(model) == [b"whole"]
    assert (39, 0, "orphan") in model.discards
    assert model.bearers[39].open_sdu == b"next"
    assert model.delivered(39) == 13


def test_um_keeps_whole_sns():
    model = rlc.RlcModel()
    setup(model, 38, rlc.MODE_UM10)
    send(model, 38, rlc.MODE_UM10, 0, 1, [b"open"])
    assert model.delivered(38) == 0
    assert model.bearers[38].open_sdu == b"open"


def test_poll_after_duplicate_and_outside_but_not_after_drop():
    model = rlc.RlcModel()
    setup(model, 10, rlc.MODE_AM)
    send(model, 10, rlc.MODE_AM, 2, 0, [b"two"])
    send(model, 10, rlc.MODE_AM, 2, 0, [b"two"], poll=True)
    send(model, 10, rlc.MODE_AM, 700, 0, [b"far"], poll=True)
    for start, end in [(0, 1), (2, 3), (4, 5), (6, 7), (8, 9)]:
        send_segment(model, 10, 1, [bytes(10)], start, end, poll=True)
    assert [event.beat >> 100 & 15 for event in model.events] == [2, 2, 2, 2, 2, 2]
    assert model.counters[1:] == [1, 1, 1]


def test_am_window_duplicates_and_outside():
    model = rlc.RlcModel()
    setup(model, 11, rlc.MODE_AM)
    send(model, 11, rlc.MODE_AM, 3, 0, [b"three"])
    send(model, 11, rlc.MODE_AM, 3, 0, [b"three"])
    send(model, 11, rlc.MODE_AM, 512, 0, [b"outside"])
    send(model, 11, rlc.MODE_AM, 511, 0, [b"inside"])
    assert model.counters[rlc.COUNTER_DUPLICATE] == 1
    assert model.counters[rlc.COUNTER_OUTSIDE] == 1
    assert model.window(11) == (0, 512, 0)


def test_am_status_beats():
    model = rlc.RlcModel()
    setup(model, 12, rlc.MODE_AM, t_reordering=2)
    send(model, 12, rlc.MODE_AM, 0, 0, [b"zero"])
    send(model, 12, rlc.MODE_AM, 2, 0, [b"two"])
    send(model, 12, rlc.MODE_AM, 4, 0, [b"four"], poll=True)
    poll = (5 << 124) | (12 << 113) | (2 << 100) | (1 << 80) | (5 << 70) | (1 << 60)
    assert model.events[-1] == Status(12, poll)
    model.tick()
    model.tick()
    expired = (5 << 124) | (12 << 113) | (1 << 100) | (1 << 80) | (5 << 70) | (3 << 60)
    assert model.events[-1] == Status(12, expired)
    assert model.bearers[12].running and model.bearers[12].reordering_sn == 5
    model.tick()
    model.tick()
    assert model.window(12) == (1, 5, 5)
    assert not model.bearers[12].running
    send(model, 12, rlc.MODE_AM, 1, 0, [b"one"])
    send(model, 12, rlc.MODE_AM, 3, 0, [b"three"])
    assert sdus(model) == [b"zero", b"one", b"two", b"three", b"four"]
    assert model.window(12) == (5, 5, 5)



def test_status_beats_of_one_tick_come_in_bearer_order():
    model = rlc.RlcModel()
    for bearer in (1500, 4, 300):
        setup(model, bearer, rlc.MODE_AM, t_reordering=1)
        send(model, bearer, rlc.MODE_AM, 1, 0, [b"after a gap"])
    model.events.clear()
    model.tick()
    assert [event.bearer for event in model.events] == [4, 300, 1500]
    assert all(event.beat >> 50 & 0x3FF == 0 for event in model.events)


# configuration

def test_response_layout():
    model = rlc.RlcModel()
    model.packet(rlc.KIND_CONFIG, 2047, rlc.build_config(rlc.OP_SETUP, rlc.MODE_AM, 40, 0xAB))
    assert model.events[-1] == Response(2047, (4 << 124) | (2047 << 113) | (1 << 104) | (0xAB << 96))
    send(model, 2047, rlc.MODE_AM, 0, 0, [b"x"])
    send(model, 2047, rlc.MODE_AM, 3, 0, [b"y"])
    query = configure(model, 2047, rlc.OP_QUERY, tag=0x5A)
    fields = (2 << 92) | (1 << 80) | (4 << 70) | (1 << 60)
    assert query == Response(2047, (4 << 124) | (2047 << 113) | (4 << 104) | (0x5A << 96) | fields)


def test_counters_report_clear_and_saturate():
    model = rlc.RlcModel()
    model.counters = [65535, 2, 3, 4]
    model.packet(rlc.KIND_PDU, 1, b"\x00\x00")
    response = configure(model, 9, rlc.OP_COUNTERS, tag=1)
    assert response.beat == (4 << 124) | (9 << 113) | (5 << 104) | (1 << 96) | (65535 << 48) | (2 << 32) | (3 << 16) | 4
    assert configure(model, 9, rlc.OP_COUNTERS).beat & ((1 << 64) - 1) == 0


def test_status_codes():
    model = rlc.RlcModel()
    for opcode in (rlc.OP_RELEASE, rlc.OP_REESTABLISH, rlc.OP_QUERY):
        assert (configure(model, 3, opcode).beat >> 94) & 3 == rlc.RESPONSE_NOT_SET_UP
    assert (configure(model, 3, 0).beat >> 94) & 3 == rlc.RESPONSE_UNKNOWN_OPCODE
    assert (configure(model, 3, 6).beat >> 94) & 3 == rlc.RESPONSE_UNKNOWN_OPCODE
    assert (configure(model, 3, rlc.OP_COUNTERS).beat >> 94) & 3 == rlc.RESPONSE_DONE


@pytest.mark.parametrize("mode", [rlc.MODE_UM10, rlc.MODE_AM])
def test_reestablish_delivers_held_and_restarts(mode):
    model = rlc.RlcModel()
    setup(model, 13, mode)
    send(model, 13, mode, 0, 1, [b"open"])
    send(model, 13, mode, 2, 2, [b"lost end", b"two"])
    send(model, 13, mode, 3, 1, [b"three"])
    model.events.clear()
    response = configure(model, 13, rlc.OP_REESTABLISH)
    assert model.events == [Abort(13, 1), Sdu(13, b"two"), Abort(13, 4), response]
    assert model.window(13) == (0, 0, 0)
    send(model, 13, mode, 3, 0, [b"new three"])
    assert sdus(model) == [b"two"]
    for sn in range(3):
        send(model, 13, mode, sn, 0, [b"new"])
    assert sdus(model)[1:] == [b"new"] * 3 + [b"new three"]


def test_reestablish_delivers_sdus_held_in_segments():
    one = [bytes([46]) * 60, bytes([47]) * 100]
    model = rlc.RlcModel()
    setup(model, 42, rlc.MODE_AM, t_reordering=50)
    send_segment(model, 42, 1, one, 0, 70)
    response = configure(model, 42, rlc.OP_REESTABLISH)
    assert model.events == [Sdu(42, one[0]), Abort(42, 1), response]
    assert model.discards == []
    assert model.window(42) == (0, 0, 0)
    assert model.delivered(42) == 0


def test_reestablish_aborts_at_gaps_inside_an_sn():
    # sn 1 ends inside an sdu that goes on in sn 2, and [60, 70) is missing
    one = [bytes([48]) * 40, bytes([49]) * 50, bytes([50]) * 30, bytes([51]) * 80]
    model = rlc.RlcModel()
    setup(model, 43, rlc.MODE_AM)
    for start, end in ((0, 60), (70, 200)):
        fi, pieces = rlc.cut_pieces(one, 1, start, end)
        send(model, 43, rlc.MODE_AM, 1, fi, pieces, segment=True, so=start, lsf=end == 200)
    send(model, 43, rlc.MODE_AM, 3, 1, [b"three", b"open "])
    fi, pieces = rlc.cut_pieces([b"ended", b"four"], 2, 0, 5)
    send(model, 43, rlc.MODE_AM, 4, fi, pieces, segment=True, so=0, lsf=False)
    assert model.events == []
    response = configure(model, 43, rlc.OP_REESTABLISH)
    assert model.events == [
        Sdu(43, one[0]), Abort(43, 1), Sdu(43, one[2]), Abort(43, 2),
        Sdu(43, b"three"), Sdu(43, b"open ended"), response]
    assert model.discards == [(43, 1, "orphan")]
    assert model.window(43) == (0, 0, 0)


def test_release_and_mode_change():
    model = rlc.RlcModel()
    setup(model, 14, rlc.MODE_UM5)
    send(model, 14, rlc.MODE_UM5, 0, 0, [b"first"])
    configure(model, 14, rlc.OP_RELEASE)
    send(model, 14, rlc.MODE_UM5, 1, 0, [b"late"])
    assert model.counters[rlc.COUNTER_DROPPED] == 1
    setup(model, 14, rlc.MODE_AM)
    send(model, 14, rlc.MODE_AM, 0, 0, [b"am", b"mode"])
    assert model.events == [Sdu(14, b"am"), Sdu(14, b"mode")]


@pytest.mark.parametrize("opcode", [rlc.OP_RELEASE, rlc.OP_SETUP])
def test_clearing_aborts_open_sdu_at_highest(opcode):
    model = rlc.RlcModel()
    setup(model, 15, rlc.MODE_UM10)
    send(model, 15, rlc.MODE_UM10, 0, 1, [b"open"])
    send(model, 15, rlc.MODE_UM10, 3, 2, [b"held"])
    model.events.clear()
    response = configure(model, 15, opcode)
    assert model.events == [Abort(15, 4), response]


def test_set_up_with_mode_3_changes_nothing():
    model = rlc.RlcModel()
    setup(model, 16, rlc.MODE_UM5)
    model.packet(rlc.KIND_CONFIG, 16, rlc.build_config(rlc.OP_SETUP, 3, 0))
    assert (model.events[-1].beat >> 94) & 3 == rlc.RESPONSE_UNKNOWN_OPCODE
    assert model.bearers[16].mode == rlc.MODE_UM5


# generated cases

def load_generator():
    path = REPOSITORY / "tests" / "cases" / "gen_cases.py"
    spec = importlib.util.spec_from_file_location("gen_cases", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_generated_cases_are_current(tmp_path):
    generator = load_generator()
    cases = generator.build_all()
    for case in cases:
        case.write(tmp_path)
    (tmp_path / "README.rst").write_text(generator.readme(cases))
    committed = REPOSITORY / "tests" / "cases"
    names = sorted(path.name for path in tmp_path.iterdir())
    assert len(names) == 2 * len(cases) + 1
    for name in names:
        assert (committed / name).read_text() == (tmp_path / name).read_text(), name


def test_stimulus_replays_to_expected_output():
    generator = load_generator()
    committed = REPOSITORY / "tests" / "cases"
    stimuli = sorted(committed.glob("*.in"))
    assert stimuli
    for stimulus in stimuli:
        words = [int(line, 16) for line in stimulus.read_text().split()]
        expected = [int(line, 16) for line in stimulus.with_suffix(".out").read_text().split()]
        assert generator.replay(words) == expected, stimulus.name
