"""Reference model rules, each worked by hand."""

import pytest

from model import frames, rra_model, suites
from model.frames import Mpdu
from model.rra_model import Rra

AP = frames.mac("02:00:00:00:00:aa")
PEER = frames.mac("02:00:00:00:00:01")
OTHER = frames.mac("02:00:00:00:00:02")
KEY = bytes(range(32))


def add_station(model, address, suite=suites.NONE, key_index=0, key=None):
    if key is not None:
        for word in range(16):
            model.ring_write(rra_model.REG_KEY_DATA + word,
                             int.from_bytes(key[2 * word:2 * word + 2], "little"))
        model.ring_write(rra_model.REG_KEY_COMMAND, 0x8000 | key_index)
    entry = int.from_bytes(address, "little") | key_index << 48 | suite << 54
    for word in range(4):
        model.ring_write(rra_model.REG_STATION_DATA + word, (entry >> (16 * word)) & 0xFFFF)
    model.ring_write(rra_model.REG_STATION_COMMAND, 0x4000)
    return model.station_status


def send(model, mpdu, **options):
    data = mpdu.encode()
    model.mpdu(len(data), data, **options)


def packets(model):
    """(status word fields, payload) per output packet."""
    result = []
    index = 0
    while index < len(model.beats):
        head = model.beats[index]
        assert head.user and head.keep == 0xFF
        length = head.data & 0x3FFF
        data = b""
        index += 1
        if length == 0:
            assert head.last
        while len(data) < length:
            beat = model.beats[index]
            assert not beat.user
            count = bin(beat.keep).count("1")
            assert beat.keep == (1 << count) - 1
            data += beat.data.to_bytes(8, "little")[:count]
            index += 1
            assert beat.last == (len(data) >= length)
        word = head.data
        result.append(dict(status=(word >> 14) & 0xF, sn=(word >> 43) & 0xFFF,
                           tid=(word >> 39) & 0xF, station=(word >> 32) & 0x7F,
                           station_valid=(word >> 31) & 1, direction=(word >> 30) & 1,
                           subframe=(word >> 24) & 0x3F, amsdu=(word >> 23) & 1,
                           reassembled=(word >> 22) & 1, forced=(word >> 19) & 1,
                           reordered=(word >> 18) & 1,
                           length=length, data=data))
    return result


def clear(sn, tid=0, size=20, **fields):
    mpdu = Mpdu(a1=AP, a2=PEER, a3=AP, to_ds=1, sn=sn, tid=tid, body=bytes([sn & 0xFF]) * size)
    for name, value in fields.items():
        setattr(mpdu, name, value)
    return mpdu


def released(model):
    return [(packet["sn"], rra_model.STATUS_NAMES[packet["status"]]) for packet in packets(model)]


def only_session(model):
    assert len(model.sessions) == 1
    return next(iter(model.sessions.values()))


@pytest.fixture
def model():
    result = Rra()
    add_station(result, PEER)
    return result


def test_status_word_layout():
    frame = rra_model.Frame(status=rra_model.REPLAY, sn=0xABC, tid=0x9, direction=1,
                            station_valid=1, station=0x55)
    word = rra_model.status_word(frame, frame.status, 0x1234, reordered=1, flushed=1,
                                 amsdu=1, subframe=0x2A)
    assert word == (0xABC << 43 | 0x9 << 39 | 0x55 << 32 | 1 << 31 | 1 << 30
                    | 0x2A << 24 | 1 << 23 | 1 << 21 | 1 << 18 | 8 << 14 | 0x1234)


def test_in_order_and_hole(model):
    for sn in (100, 102, 103, 101):
        send(model, clear(sn))
    assert released(model) == [(100, "CLEAR"), (101, "CLEAR"), (102, "CLEAR"), (103, "CLEAR")]
    assert all(packet["reordered"] for packet in packets(model))


def test_duplicate_old_and_window_edges(model):
    for sn in (10, 12, 12, 9, 10, 42, 43):
        send(model, clear(sn))
    # 42 is the window's last position (head 11), 43 moves the head to 12.
    assert released(model) == [(10, "CLEAR"), (12, "DUPLICATE"), (9, "OLD"), (10, "OLD"),
                               (12, "CLEAR")]
    assert only_session(model).head == 13


def test_old_and_beyond_at_half_range(model):
    send(model, clear(0))
    send(model, clear(2049))
    send(model, clear(2048))
    assert released(model) == [(0, "CLEAR"), (2049, "OLD")]
    assert only_session(model).head == 2017


def test_beyond_releases_held_then_run(model):
    for sn in (0, 2, 33, 34):
        send(model, clear(sn))
    # 33 moves the head to 2, so 2 leaves at once, and 33 and 34 wait behind 3.
    send(model, clear(65))
    # 65 moves the head to 34: 33 leaves as part of the skipped range, then 34
    # starts the run at the new head.
    assert released(model) == [(0, "CLEAR"), (2, "CLEAR"), (33, "CLEAR"), (34, "CLEAR")]
    assert only_session(model).head == 35


def test_sequence_wrap(model):
    for sn in (4094, 0, 4095, 1):
        send(model, clear(sn))
    assert released(model) == [(4094, "CLEAR"), (4095, "CLEAR"), (0, "CLEAR"), (1, "CLEAR")]


def test_sessions_are_separate(model):
    send(model, clear(5, tid=1))
    send(model, clear(500, tid=2))
    send(model, clear(7, tid=1))
    send(model, clear(501, tid=2))
    send(model, clear(6, tid=1))
    assert released(model) == [(5, "CLEAR"), (500, "CLEAR"), (501, "CLEAR"), (6, "CLEAR"),
                               (7, "CLEAR")]


def test_not_reordered():
    model = Rra()
    add_station(model, PEER)
    send(model, clear(9, subtype=frames.SUBTYPE_DATA))
    send(model, clear(3, a2=OTHER))
    send(model, clear(8, to_ds=0, from_ds=1, a1=frames.BROADCAST, a2=AP))
    model.ring_write(rra_model.REG_CONTROL, 0)
    send(model, clear(20))
    send(model, clear(18))
    assert released(model) == [(9, "CLEAR"), (3, "CLEAR"), (8, "CLEAR"), (20, "CLEAR"),
                               (18, "CLEAR")]
    assert not any(packet["reordered"] for packet in packets(model))
    assert [packet["station_valid"] for packet in packets(model)] == [1, 0, 0, 1, 1]
    assert packets(model)[2]["direction"] == 1


def protected(sn, pn, size=24, **fields):
    mpdu = Mpdu(a1=AP, a2=PEER, a3=AP, to_ds=1, sn=sn, tid=3, body=bytes(size),
                suite=suites.GCMP256, key=KEY, pn=pn)
    for name, value in fields.items():
        setattr(mpdu, name, value)
    return mpdu


def test_replay_on_release():
    model = Rra()
    add_station(model, PEER, suites.GCMP256, 4, KEY)
    send(model, protected(1, 10))
    send(model, protected(2, 10))
    send(model, protected(4, 12))
    send(model, protected(3, 13))
    send(model, protected(5, 14))
    assert released(model) == [(1, "DECRYPTED"), (2, "REPLAY"), (3, "DECRYPTED"),
                               (4, "REPLAY"), (5, "DECRYPTED")]


def test_mic_failure_keeps_hole():
    model = Rra()
    add_station(model, PEER, suites.GCMP256, 4, KEY)
    send(model, protected(1, 10))
    send(model, protected(3, 12))
    send(model, protected(2, 11, corrupt=3))
    send(model, protected(2, 11))
    assert released(model) == [(1, "DECRYPTED"), (2, "MIC_FAIL"), (2, "DECRYPTED"),
                               (3, "DECRYPTED")]
    assert not packets(model)[1]["reordered"]


def test_errors_and_key_states():
    model = Rra()
    add_station(model, PEER, suites.CCMP128, 4, KEY)
    add_station(model, OTHER, suites.CCMP128, 5)
    send(model, protected(1, 10, suite=suites.CCMP128), fcs_error=True)
    data = protected(1, 10, suite=suites.CCMP128).encode()
    model.mpdu(len(data) + 1, data)
    model.mpdu(len(data) - 4, data)
    send(model, protected(1, 10, suite=suites.CCMP128, ext_iv=0))
    send(model, protected(1, 10, suite=suites.CCMP128, a2=OTHER))
    unknown = protected(1, 10, suite=suites.CCMP128, a2=frames.mac("02:00:00:00:00:03"))
    send(model, unknown)
    assert [status for _, status in released(model)] == [
        "FCS_ERROR", "LENGTH_ERROR", "LENGTH_ERROR", "FORMAT_ERROR", "NO_KEY", "NO_STATION"]
    # A known suite with an invalid key drops the MIC; an unknown station keeps it
    assert [packet["length"] for packet in packets(model)] == [0, 0, 0, 0, 24, 24 + 8]
    assert packets(model)[5]["data"] == unknown.encode()[26 + 8:]
    assert model.counters[rra_model.COUNTER_STORED] == 6


def test_error_precedence():
    model = Rra()
    add_station(model, PEER, suites.CCMP128, 4, KEY)
    data = protected(1, 10, suite=suites.CCMP128).encode()
    model.mpdu(len(data) + 1, data, fcs_error=True)
    model.mpdu(len(data), data[:26 + 8 + 7], fcs_error=True)
    model.mpdu(20, data, fcs_error=True)
    model.mpdu(len(data), data[:-1] + bytes([data[-1] ^ 1]), fcs_error=True)
    assert [status for _, status in released(model)] == [
        "LENGTH_ERROR", "FORMAT_ERROR", "FORMAT_ERROR", "FCS_ERROR"]


def test_fragments():
    model = Rra()
    add_station(model, PEER, suites.GCMP256, 4, KEY)
    send(model, protected(1, 10))
    parts = [protected(2, 11, size=30, fn=0, more_frag=1, body=b"a" * 30),
             protected(2, 12, size=30, fn=1, more_frag=1, body=b"b" * 30),
             protected(2, 13, size=5, fn=2, body=b"c" * 5)]
    for part in parts:
        send(model, part)
    send(model, protected(3, 14, fn=0, more_frag=1))
    send(model, protected(3, 16, fn=1))
    send(model, protected(4, 17, fn=0, more_frag=1))
    send(model, protected(4, 18, fn=2))
    result = packets(model)
    assert [(packet["sn"], rra_model.STATUS_NAMES[packet["status"]], packet["reassembled"])
            for packet in result] == [(1, "DECRYPTED", 0), (2, "DECRYPTED", 1),
                                      (3, "FRAGMENT_ERROR", 1), (3, "FRAGMENT_ERROR", 0),
                                      (4, "FRAGMENT_ERROR", 1), (4, "FRAGMENT_ERROR", 0)]
    assert not any(packet["reordered"] for packet in result[2:])
    assert result[1]["data"] == b"a" * 30 + b"b" * 30 + b"c" * 5
    assert model.held_chunks == 0


def test_fragment_copies(model):
    send(model, clear(5, size=10, fn=0, more_frag=1))
    send(model, clear(5, size=10, fn=0, more_frag=1))
    send(model, clear(5, size=11, fn=1, more_frag=1))
    send(model, clear(5, size=11, fn=1, more_frag=1))
    send(model, clear(5, size=12, fn=2))
    result = packets(model)
    assert [(packet["sn"], rra_model.STATUS_NAMES[packet["status"]], packet["reordered"],
             packet["reassembled"]) for packet in result] == [
        (5, "DUPLICATE", 0, 0), (5, "DUPLICATE", 0, 0), (5, "CLEAR", 1, 1)]
    assert result[2]["length"] == 33
    assert model.held_chunks == 0


def test_fragment_zero_again_discards_partial(model):
    send(model, clear(5, fn=0, more_frag=1))
    send(model, clear(5, fn=1, more_frag=1))
    send(model, clear(5, fn=0, more_frag=1))
    send(model, clear(5, fn=1))
    assert [(sn, status, packet["reassembled"]) for (sn, status), packet
            in zip(released(model), packets(model))] == [
        (5, "FRAGMENT_ERROR", 1), (5, "CLEAR", 1)]


def test_fifth_partial_discards_oldest(model):
    for tid in range(5):
        send(model, clear(20 + tid, tid=tid, fn=0, more_frag=1))
    for tid in (1, 2, 3, 4, 0):
        send(model, clear(20 + tid, tid=tid, fn=1))
    assert [(sn, status, packet["reassembled"]) for (sn, status), packet
            in zip(released(model), packets(model))] == [
        (20, "FRAGMENT_ERROR", 1), (21, "CLEAR", 1), (22, "CLEAR", 1), (23, "CLEAR", 1),
        (24, "CLEAR", 1), (20, "FRAGMENT_ERROR", 0)]


def test_partial_discarded_for_room(model):
    send(model, clear(7, size=1500, fn=0, more_frag=1))
    send(model, clear(7, size=1500, fn=1, more_frag=1))
    assert model.ring_read(rra_model.REG_FREE_CHUNKS) == 256 - 48
    send(model, clear(60, tid=2, size=13400))
    assert released(model) == [(7, "FRAGMENT_ERROR"), (60, "CLEAR")]
    assert packets(model)[0]["reassembled"] == 1
    assert model.held_chunks == 0


def test_room_discards_only_what_it_needs(model):
    # Three partial MSDUs of 48 chunks leave 112 free, so a frame of 130
    # chunks needs the oldest one alone, and the other two are joined later
    for tid in range(3):
        send(model, clear(10 + tid, tid=tid, size=1500, fn=0, more_frag=1))
        send(model, clear(10 + tid, tid=tid, size=1500, fn=1, more_frag=1))
    assert model.ring_read(rra_model.REG_FREE_CHUNKS) == 256 - 144
    send(model, clear(60, tid=5, size=130 * 64))
    for tid in range(3):
        send(model, clear(10 + tid, tid=tid, size=10, fn=2))
    assert released(model) == [(10, "FRAGMENT_ERROR"), (60, "CLEAR"), (10, "FRAGMENT_ERROR"),
                               (11, "CLEAR"), (12, "CLEAR")]
    assert model.held_chunks == 0


def test_control_frame_is_never_a_fragment(model):
    # A compressed BlockAck whose bitmap bytes 22 and 23 would read as FN 1,
    # and a BlockAck with More Fragments set, between two fragments of TID 0
    bitmap = bytes([0xFF, 0x00, 0x11, 0x90, 0, 0, 0, 0])
    block_ack = frames.control(frames.SUBTYPE_BLOCK_ACK, AP, PEER, bytes(4) + bitmap)
    flagged = frames.control(frames.SUBTYPE_BLOCK_ACK, AP, PEER, bytes(12),
                             flags=frames.MORE_FRAGMENTS)
    send(model, clear(5, size=10, fn=0, more_frag=1))
    for data in (block_ack, flagged):
        model.mpdu(len(data), data)
    send(model, clear(5, size=11, fn=1))
    result = packets(model)
    assert [(rra_model.STATUS_NAMES[packet["status"]], packet["sn"], packet["length"],
             packet["reordered"], packet["reassembled"], packet["station_valid"])
            for packet in result] == [
        ("CLEAR", 0, 4, 0, 0, 1), ("CLEAR", 0, 4, 0, 0, 1), ("CLEAR", 5, 21, 1, 1, 1)]
    assert result[0]["data"] == bitmap[4:]
    assert model.held_chunks == 0


def test_held_places_run_out(model):
    send(model, clear(0, size=10))
    send(model, clear(100, tid=1, size=10))
    for sn in range(2, 33):
        send(model, clear(sn, size=10))
    send(model, clear(102, tid=1, size=10))
    # The forced release that a 33rd held frame needs is not modelled.
    with pytest.raises(rra_model.ModelError):
        send(model, clear(103, tid=1, size=10))


def test_head_frame_takes_no_place(model):
    # The example of Reordering: SN 1 to 31 held behind a lost SN 0 and one
    # frame held on another session, then SN 0 releases all 32 unforced
    send(model, clear(4095, size=10))
    send(model, clear(99, tid=1, size=10))
    for sn in range(1, 32):
        send(model, clear(sn, size=10))
    send(model, clear(101, tid=1, size=10))
    send(model, clear(0, size=10))
    assert [sn for sn, _ in released(model)] == [4095, 99] + list(range(32))
    assert not any(packet["forced"] for packet in packets(model))


def test_lone_fragment_leaves_other_partials(model):
    send(model, clear(7, tid=0, fn=0, more_frag=1))
    send(model, clear(8, tid=1, fn=1))
    send(model, clear(7, tid=0, fn=1))
    assert released(model) == [(8, "FRAGMENT_ERROR"), (7, "CLEAR")]
    assert packets(model)[1]["reassembled"] == 1


def test_sessions_run_out(model):
    third = frames.mac("02:00:00:00:00:03")
    add_station(model, OTHER)
    add_station(model, third)
    for index in range(rra_model.SESSIONS + 1):
        peer = (PEER, OTHER, third)[index // 16]
        send(model, clear(300 + index, tid=index % 16, size=4, a2=peer))
    flags = [((word >> 43) & 0xFFF, (word >> 18) & 1, (word >> 20) & 1) for word, _ in model.packet]
    assert flags == ([(300 + index, 1, 0) for index in range(rra_model.SESSIONS)]
                     + [(300 + rra_model.SESSIONS, 0, 1)])


def test_amsdu_split():
    first = (frames.mac("02:00:00:00:01:01"), frames.mac("02:00:00:00:01:02"), b"x" * 5)
    second = (frames.mac("02:00:00:00:02:01"), frames.mac("02:00:00:00:02:02"), b"y" * 9)
    body = frames.amsdu([first, second])
    assert len(body) == 20 + 23
    model = Rra()
    add_station(model, PEER)
    send(model, clear(1, amsdu=1, body=body))
    bad = body + bytes(1) + first[0] + first[1] + (40).to_bytes(2, "big") + b"z" * 39
    send(model, clear(2, amsdu=1, body=bad))
    result = packets(model)
    assert [(packet["sn"], packet["subframe"], packet["length"],
             rra_model.STATUS_NAMES[packet["status"]]) for packet in result] == [
        (1, 0, 19, "CLEAR"), (1, 1, 23, "CLEAR"),
        (2, 0, 19, "CLEAR"), (2, 1, 23, "CLEAR"), (2, 2, 0, "FORMAT_ERROR")]
    assert result[1]["data"] == second[0] + second[1] + b"\x00\x09" + b"y" * 9
    assert all(packet["amsdu"] for packet in result)


def test_output_beats():
    model = Rra()
    send(model, clear(1, size=9, subtype=frames.SUBTYPE_DATA))
    send(model, clear(2, size=0, subtype=frames.SUBTYPE_DATA))
    beats = model.beats
    assert len(beats) == 4
    assert beats[1].keep == 0xFF and not beats[1].last
    assert beats[1].data == int.from_bytes(bytes([1]) * 8, "little")
    assert beats[2].keep == 0x01 and beats[2].last
    assert beats[3].user and beats[3].last and beats[3].data & 0x3FFF == 0


def test_header_lengths():
    model = Rra()
    add_station(model, PEER)
    body = bytes(range(12))
    send(model, clear(1, body=body, subtype=frames.SUBTYPE_DATA))
    send(model, clear(2, body=body, to_ds=1, from_ds=1, a4=OTHER))
    send(model, clear(3, body=body, order=1))
    send(model, Mpdu(a1=AP, a2=PEER, a3=AP, frame_type=frames.TYPE_MANAGEMENT,
                     subtype=frames.SUBTYPE_ACTION, sn=4, body=body))
    assert all(packet["data"] == body for packet in packets(model))
    assert [packet["reordered"] for packet in packets(model)] == [0, 1, 1, 0]


def test_station_table():
    model = Rra()
    addresses = [bytes([0x02, 0, 0, 0, way, 0x07 ^ 0x02 ^ way]) for way in range(5)]
    assert all(frames.bucket(address) == 7 for address in addresses)
    indexes = [add_station(model, address) for address in addresses[:4]]
    assert indexes == [28, 29, 30, 31]
    assert add_station(model, addresses[4]) == 0x200 | 28
    assert model.ring_read(rra_model.REG_COUNTERS + rra_model.COUNTER_REFUSED) == 1
    model.ring_write(rra_model.REG_STATION_COMMAND, 0x8000 | 29)
    assert add_station(model, addresses[4]) == 29


def test_registers_and_counters():
    model = Rra()
    assert model.ring_read(rra_model.REG_ID) == 0x5241
    assert model.ring_read(rra_model.REG_TIMEOUT) == 0x0100
    assert model.ring_read(rra_model.REG_FREE_CHUNKS) == 256
    add_station(model, PEER)
    send(model, clear(1, size=100))
    send(model, clear(3, size=129))
    assert model.ring_read(rra_model.REG_FREE_CHUNKS) == 256 - 3
    assert model.ring_read(rra_model.REG_COUNTERS) == 2
    assert model.ring_read(rra_model.REG_COUNTERS + rra_model.COUNTER_OUT) == 1
    send(model, clear(2, size=0))
    assert model.ring_read(rra_model.REG_FREE_CHUNKS) == 256
    assert model.ring_read(rra_model.REG_COUNTERS + 1 + rra_model.CLEAR) == 3
    with pytest.raises(rra_model.ModelError):
        model.ring_read(0x0100)


def write_words(model, first, value):
    for word in range(4):
        model.ring_write(first + word, (value >> (16 * word)) & 0xFFFF)


def test_station_rewrite_and_refusal():
    model = Rra()
    address = bytes([0x02, 0, 0, 0, 0x01, 0x02 ^ 0x01 ^ 0x09])
    assert frames.bucket(address) == 9
    assert add_station(model, address, suites.CCMP128, 3) == 36
    write_words(model, rra_model.REG_STATION_DATA,
                int.from_bytes(frames.mac("02:00:00:00:00:05"), "little"))
    model.ring_write(rra_model.REG_STATION_COMMAND, 0xC000 | 36)
    assert model.station_status & 0x200
    assert model.ring_read(rra_model.REG_COUNTERS + rra_model.COUNTER_REFUSED) == 1
    assert model.stations[36].key_index == 3
    write_words(model, rra_model.REG_STATION_DATA,
                int.from_bytes(address, "little") | 9 << 48 | suites.CCMP128 << 54 | 1 << 57)
    model.ring_write(rra_model.REG_STATION_COMMAND, 0xC000 | 36)
    assert model.station_status == 36
    assert (model.stations[36].key_index, model.stations[36].key_generation) == (9, 1)
    model.ring_write(rra_model.REG_STATION_COMMAND, 0x0000 | 36)
    model.ring_write(rra_model.REG_STATION_COMMAND, 0x8000 | 0x40 | 36)
    assert model.stations[36] is None


def test_key_generation_restarts_replay_check():
    model = Rra()
    add_station(model, PEER, suites.GCMP256, 4, KEY)
    send(model, protected(1, 50_000))
    entry = int.from_bytes(PEER, "little") | 4 << 48 | suites.GCMP256 << 54 | 1 << 57
    write_words(model, rra_model.REG_STATION_DATA, entry)
    model.ring_write(rra_model.REG_STATION_COMMAND, 0xC000 | model.station_status)
    send(model, protected(2, 1))
    send(model, protected(3, 1))
    send(model, protected(4, 2))
    assert released(model) == [(1, "DECRYPTED"), (2, "DECRYPTED"), (3, "REPLAY"),
                               (4, "DECRYPTED")]


def test_mld_example():
    # Addresses of the multi-link example in the interface specification
    client_mld = frames.mac("02:00:00:00:00:10")
    client_link = frames.mac("02:00:00:00:01:10")
    ap_link = frames.mac("02:00:00:00:01:01")
    ap_mld = frames.mac("02:00:00:00:00:01")
    model = Rra()
    for word in range(3):
        model.ring_write(rra_model.REG_AP_MLD_ADDRESS + word,
                         int.from_bytes(ap_mld[2 * word:2 * word + 2], "little"))
    for word in range(16):
        model.ring_write(rra_model.REG_KEY_DATA + word,
                         int.from_bytes(KEY[2 * word:2 * word + 2], "little"))
    model.ring_write(rra_model.REG_KEY_COMMAND, 0x8000 | 4)
    write_words(model, rra_model.REG_STATION_DATA_HIGH, int.from_bytes(client_mld, "little"))
    write_words(model, rra_model.REG_STATION_DATA, int.from_bytes(client_link, "little")
                | 4 << 48 | suites.CCMP128 << 54 | 1 << 58)
    model.ring_write(rra_model.REG_STATION_COMMAND, 0x4000)

    assert model._mld_addresses(1, ap_link, client_link, ap_link, client_mld) == (
        ap_mld + client_mld + ap_mld)
    assert model._mld_addresses(1, ap_link, client_link, OTHER, client_mld) == (
        ap_mld + client_mld + OTHER)
    assert model._mld_addresses(0, client_link, ap_link, ap_link, client_mld) == (
        client_mld + ap_mld + ap_mld)

    def frame(sn, aad_addresses=None, **fields):
        mpdu = Mpdu(a1=ap_link, a2=client_link, a3=OTHER, to_ds=1, sn=sn, tid=2,
                    body=bytes(range(30)), suite=suites.CCMP128, key=KEY, pn=sn,
                    aad_addresses=aad_addresses)
        for name, value in fields.items():
            setattr(mpdu, name, value)
        return mpdu

    nonce = suites.nonce(suites.CCMP128, 2, client_mld, 1)
    assert nonce[1:7] == client_mld
    send(model, frame(1, ap_mld + client_mld + OTHER))
    send(model, frame(2))
    send(model, frame(2, ap_mld + client_mld + ap_link, a3=ap_link))
    send(model, frame(2, ap_mld + client_mld + ap_mld, a3=ap_link))
    send(model, frame(5, client_mld + ap_mld + OTHER, to_ds=0, from_ds=1, a1=client_link,
                      a2=ap_link))
    send(model, frame(3, to_ds=1, from_ds=1, a4=OTHER))
    assert released(model) == [(1, "DECRYPTED"), (2, "MIC_FAIL"), (2, "MIC_FAIL"),
                               (2, "DECRYPTED"), (5, "DECRYPTED"), (3, "DECRYPTED")]


def test_group_key_selection():
    model = Rra()
    group = frames.mac("01:00:5e:00:00:fb")
    keys = {63: bytes([1]) * 32, 0: bytes([2]) * 32}
    for index, key in keys.items():
        for word in range(16):
            model.ring_write(rra_model.REG_KEY_DATA + word,
                             int.from_bytes(key[2 * word:2 * word + 2], "little"))
        model.ring_write(rra_model.REG_KEY_COMMAND, 0x8000 | index)
    write_words(model, rra_model.REG_STATION_DATA_HIGH, 62 << 48 | suites.GCMP256 << 54)
    index = add_station(model, AP)

    def frame(sn, key_id, key, **fields):
        mpdu = Mpdu(a1=group, a2=AP, a3=OTHER, from_ds=1, sn=sn, tid=0, body=bytes(20),
                    suite=suites.GCMP256, key=key, pn=sn, key_id=key_id)
        for name, value in fields.items():
            setattr(mpdu, name, value)
        return mpdu

    send(model, frame(3, 1, keys[63]))
    send(model, frame(2, 2, keys[0]))
    send(model, frame(1, 0, keys[0]))
    send(model, frame(4, 1, keys[0]))
    send(model, frame(5, 2, keys[0], from_ds=0, to_ds=1))
    assert released(model) == [(3, "DECRYPTED"), (2, "DECRYPTED"), (1, "NO_KEY"),
                               (4, "MIC_FAIL"), (5, "DECRYPTED")]
    result = packets(model)
    assert {packet["station"] for packet in result} == {index}
    assert [packet["direction"] for packet in result] == [1, 1, 1, 1, 0]
    assert not any(packet["reordered"] for packet in result)


def test_errors_at_the_head_leave_the_session():
    model = Rra()
    add_station(model, PEER, suites.GCMP256, 4, KEY)
    send(model, protected(99, 10))
    send(model, protected(100, 11), fcs_error=True)
    send(model, protected(100, 11))
    send(model, protected(101, 12, corrupt=1))
    send(model, protected(1124, 13), fcs_error=True)
    send(model, protected(101, 12))
    assert released(model) == [(99, "DECRYPTED"), (100, "FCS_ERROR"), (100, "DECRYPTED"),
                               (101, "MIC_FAIL"), (1124, "FCS_ERROR"), (101, "DECRYPTED")]
    assert only_session(model).head == 102


def test_forced_release_keeps_session(model):
    send(model, clear(9, tid=4, size=40))
    for sn in (11, 12, 14):
        send(model, clear(sn, tid=4, size=1500))
    assert model.ring_read(rra_model.REG_FREE_CHUNKS) == 256 - 72
    send(model, clear(700, size=200 * 64, subtype=frames.SUBTYPE_DATA))
    send(model, clear(13, tid=4, size=10))
    send(model, clear(12, tid=4, size=10))
    result = packets(model)
    assert [(packet["sn"], rra_model.STATUS_NAMES[packet["status"]], packet["forced"])
            for packet in result] == [(9, "CLEAR", 0), (11, "CLEAR", 1), (12, "CLEAR", 1),
                                      (700, "CLEAR", 0), (13, "CLEAR", 0), (14, "CLEAR", 0),
                                      (12, "OLD", 0)]
    assert model.ring_read(rra_model.REG_FREE_CHUNKS) == 256


def test_forced_release_needs_one_candidate(model):
    send(model, clear(0, size=10))
    send(model, clear(2, size=1500))
    send(model, clear(50, tid=1, size=10))
    send(model, clear(52, tid=1, size=1500))
    with pytest.raises(rra_model.ModelError):
        send(model, clear(700, size=220 * 64, subtype=frames.SUBTYPE_DATA))
