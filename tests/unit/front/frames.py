#!/usr/bin/env python3
"""Parser unit stimulus: station commands and MPDUs, with the expected cipher words."""

import argparse
import random

SUITE_NONE, SUITE_CCMP128, SUITE_CCMP256, SUITE_GCMP128, SUITE_GCMP256 = range(5)
DECRYPTED, CLEAR, NO_STATION, NO_KEY, FCS_ERROR, LENGTH_ERROR, FORMAT_ERROR = range(7)
DESC, NONCE, AAD, BODY, TAIL = range(5)

# frame_t fields, most significant first
FRAME_FIELDS = [("status", 4), ("aad_len", 5), ("pn", 48), ("key_index", 6), ("suite", 3),
                ("key_generation", 1), ("body_len", 14), ("amsdu", 1), ("more_frag", 1), ("fn", 4),
                ("sn", 12), ("group", 1), ("qos", 1), ("tid", 4), ("direction", 1),
                ("station_valid", 1), ("station", 6)]

# Stimulus commands
ADD, DELETE, BEAT, REWRITE, AP_MLD, BARRIER, RESET, END = 1, 2, 3, 4, 5, 6, 7, 15


def pack_frame(fields):
    value = 0
    for name, width in FRAME_FIELDS:
        value = (value << width) | (fields.get(name, 0) & ((1 << width) - 1))
    return value


def unpack_frame(words):
    value = sum(words[j][2] << (32 * j) for j in range(4))
    fields = {}
    for name, width in reversed(FRAME_FIELDS):
        fields[name] = value & ((1 << width) - 1)
        value >>= width
    return fields


def bucket_of(mac):
    folded = 0
    for b in mac:
        folded ^= b
    return folded & 15


def mac_value(mac):
    return int.from_bytes(bytes(mac), "little")


class Entry:
    """Both words of a station entry."""

    def __init__(self, mac, key_index, suite, generation=0, mld=None, group_base=0, group_suite=0):
        self.mac = list(mac)
        self.key_index = key_index
        self.suite = suite
        self.generation = generation
        self.multi_link = int(mld is not None)
        self.mld = list(mld) if mld is not None else [0] * 6
        self.group_base = group_base
        self.group_suite = group_suite

    def words(self):
        word0 = (mac_value(self.mac) | (self.key_index << 48) | (self.suite << 54)
                 | (self.generation << 57) | (self.multi_link << 58))
        word1 = mac_value(self.mld) | (self.group_base << 48) | (self.group_suite << 54)
        return (word1 << 64) | word0


class StationTable:
    def __init__(self):
        self.entries = {}

    def add(self, entry):
        bucket = bucket_of(entry.mac)
        for way in range(4):
            index = bucket * 4 + way
            if index not in self.entries:
                self.entries[index] = entry
                return index, False
        return bucket * 4, True

    def rewrite(self, index, entry):
        bucket = bucket_of(entry.mac)
        if bucket != index // 4:
            return bucket * 4, True
        self.entries[index] = entry
        return index, False

    def delete(self, index):
        self.entries.pop(index, None)

    def lookup(self, mac):
        bucket = bucket_of(mac)
        for way in range(4):
            index = bucket * 4 + way
            entry = self.entries.get(index)
            if entry and entry.mac == list(mac):
                return index, entry
        return None, None


def build_mpdu(ftype=2, subtype=8, to_ds=1, from_ds=0, protected=False, order=False,
               retry=False, more_frag=False, a1=None, a2=None, a3=None, a4=None,
               sn=0, fn=0, tid=0, amsdu=False, qc_extra=0, htc=0, pn=0, key_id=0,
               ext_iv=True, body=b"", mic_len=0, rng=None):
    fc0 = (ftype << 2) | (subtype << 4)
    fc1 = (to_ds) | (from_ds << 1) | (more_frag << 2) | (retry << 3) | (1 << 4) | (1 << 5)
    fc1 |= (protected << 6) | (order << 7)
    header = bytes([fc0, fc1, 0x34, 0x12]) + bytes(a1) + bytes(a2) + bytes(a3)
    header += ((sn << 4) | fn).to_bytes(2, "little")
    if to_ds and from_ds:
        header += bytes(a4)
    qos = ftype == 2 and (subtype & 8)
    if qos:
        header += bytes([tid | (amsdu << 7) | (qc_extra & 0x70), 0xA5])
        if order:
            header += htc.to_bytes(4, "little")
    if protected:
        pnb = pn.to_bytes(6, "little")
        header += bytes([pnb[0], pnb[1], 0x00, (key_id << 6) | (ext_iv << 5), pnb[2], pnb[3], pnb[4], pnb[5]])
    mic = bytes(rng.randrange(256) for _ in range(mic_len)) if mic_len else b""
    return header + body + mic


def model_parser(mpdu, length, table, ap_mld):
    """Word stream for one MPDU: returns list of (kind, keep, data)."""
    delivered = len(mpdu)
    data = (bytes(mpdu) + bytes(length))[:length] + bytes(64)
    fc = data[0] | (data[1] << 8)
    ftype = (fc >> 2) & 3
    data_frame = ftype == 2
    to_ds = (fc >> 8) & 1
    from_ds = (fc >> 9) & 1
    a4 = to_ds and from_ds
    qos = data_frame and ((fc >> 7) & 1)
    htc = qos and ((fc >> 15) & 1)
    secured = data_frame and ((fc >> 14) & 1)
    hdr = 24 + (6 if a4 else 0) + (2 if qos else 0) + (4 if htc else 0)
    offset = hdr + (8 if secured else 0)
    a1 = data[4:10]
    a2 = data[10:16]
    a3 = data[16:22]
    group = a1[0] & 1
    if from_ds and not to_ds:
        station_mac, direction = a1, 1
    else:
        station_mac, direction = a2, 0
    if group:
        station_mac = a2
    index, entry = table.lookup(station_mac)
    hit = index is not None
    sec = data[hdr:hdr + 8]
    key_id = sec[3] >> 6
    suite = key_index = generation = 0
    if hit and group:
        suite = entry.group_suite
        key_index = (entry.group_base + key_id) % 64
    elif hit:
        suite = entry.suite
        key_index = entry.key_index
        generation = entry.generation
    mic = 8 if suite == SUITE_CCMP128 else 16
    ext_iv = (sec[3] >> 5) & 1
    pn = sec[0] | (sec[1] << 8) | (sec[4] << 16) | (sec[5] << 24) | (sec[6] << 32) | (sec[7] << 40)
    if secured:
        if length < offset or not ext_iv:
            status = FORMAT_ERROR
        elif not hit:
            status = NO_STATION
        elif suite not in (1, 2, 3, 4):
            status = NO_KEY
        elif length < offset + mic:
            status = FORMAT_ERROR
        else:
            status = DECRYPTED
    else:
        status = FORMAT_ERROR if length < offset else CLEAR
    decrypt = status == DECRYPTED
    body_bytes = 0 if status == FORMAT_ERROR else length - offset
    body_len = body_bytes - mic if decrypt else body_bytes
    qc = data[30] if a4 else data[24]
    tid = (qc & 15) if qos else 0
    fields = dict(status=status, pn=pn if secured else 0,
                  key_index=key_index if (secured and hit) else 0,
                  suite=suite if (secured and hit) else 0, key_generation=generation,
                  body_len=body_len,
                  amsdu=int(bool(qos and (qc >> 7))), more_frag=(fc >> 10) & 1,
                  fn=data[22] & 15, sn=(data[22] >> 4) | (data[23] << 4),
                  group=group, qos=int(bool(qos)), tid=tid, direction=direction,
                  station_valid=int(hit), station=index if hit else 0)
    # AAD and nonce
    aad = b""
    nonce = bytes(16)
    if decrypt:
        afc = fc & ~((7 << 4) | (1 << 11) | (1 << 12) | (1 << 13))
        afc |= 1 << 14
        if qos:
            afc &= ~(1 << 15)
        addresses = bytes(a1) + bytes(a2) + bytes(a3)
        if entry.multi_link and not group and to_ds != from_ds:
            mld = bytes(entry.mld)
            if to_ds:
                addresses = ap_mld + mld + (ap_mld if a3 == a1 else bytes(a3))
            else:
                addresses = mld + ap_mld + (ap_mld if a3 == a2 else bytes(a3))
        transmitter = addresses[6:12]
        aad = afc.to_bytes(2, "little") + addresses + bytes([data[22] & 15, 0])
        if a4:
            aad += data[24:30]
        if qos:
            aad += bytes([qc & 0x8F, 0])
        pn_be = pn.to_bytes(6, "big")
        if suite in (SUITE_GCMP128, SUITE_GCMP256):
            nonce = transmitter + pn_be + bytes(4)
        else:
            nonce = bytes([tid]) + transmitter + pn_be + bytes(3)
    fields["aad_len"] = len(aad)
    words = []
    desc = pack_frame(fields)
    for j in range(4):
        words.append((DESC, 15, (desc >> (32 * j)) & 0xFFFFFFFF))
    for j in range(4):
        words.append((NONCE, 15, int.from_bytes(nonce[4 * j:4 * j + 4], "little")))
    aad_padded = aad + bytes(32 - len(aad))
    for j in range(8):
        words.append((AAD, 15, int.from_bytes(aad_padded[4 * j:4 * j + 4], "little")))
    # Body: bytes after the headers, zero beyond the delivered bytes
    real = bytes(mpdu) + bytes(max(0, length + 8 - delivered))
    for j in range((body_bytes + 3) // 4):
        count = min(4, body_bytes - 4 * j)
        chunk = real[offset + 4 * j:offset + 4 * j + count]
        words.append((BODY, (1 << count) - 1, int.from_bytes(chunk, "little")))
    final = status
    if delivered < offset + (mic if decrypt else 0):
        final = FORMAT_ERROR
    elif status != FORMAT_ERROR and delivered != length:
        final = LENGTH_ERROR
    return words, final


def beats_of(length, mpdu, fcs_error):
    beats = [(0, 0 if mpdu else 1, 15, length)]
    if not mpdu:
        beats[0] = (fcs_error, 1, 15, length)
        return beats
    for i in range(0, len(mpdu), 4):
        chunk = mpdu[i:i + 4]
        last = i + 4 >= len(mpdu)
        keep = (1 << len(chunk)) - 1
        beats.append((fcs_error if last else 0, int(last), keep, int.from_bytes(chunk, "little")))
    return beats


# Stimulus entry: [159:156] command, [149:144] entry index, [142:136]
# expected result of an add or rewrite, [127:0] data
def entry_of(command, data=0, index=0, result=0):
    return (command << 156) | (index << 144) | (result << 136) | data


class Case:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.table = StationTable()
        self.ap_mld = bytes(6)
        self.stim = []
        self.expect = []

    def add(self, mac, key_index, suite, **fields):
        entry = Entry(mac, key_index, suite, **fields)
        index, full = self.table.add(entry)
        self.stim.append(entry_of(ADD, entry.words(), result=int(full) << 6 | index))
        return index, full

    def rewrite(self, index, mac, key_index, suite, **fields):
        entry = Entry(mac, key_index, suite, **fields)
        result, refused = self.table.rewrite(index, entry)
        self.stim.append(entry_of(REWRITE, entry.words(), index=index, result=int(refused) << 6 | result))
        return refused

    def delete(self, index):
        self.table.delete(index)
        self.stim.append(entry_of(DELETE, index=index))

    def set_ap_mld(self, mac):
        self.barrier()
        self.ap_mld = bytes(mac)
        self.stim.append(entry_of(AP_MLD, mac_value(mac)))

    def barrier(self):
        self.stim.append(entry_of(BARRIER, len(self.expect)))

    def frame(self, mpdu, length=None, fcs_error=0):
        if length is None:
            length = len(mpdu)
        words, final = model_parser(mpdu, length, self.table, self.ap_mld)
        if final not in (FORMAT_ERROR, LENGTH_ERROR) and fcs_error:
            final = FCS_ERROR
        words.append((TAIL, 15, final))
        for beat in beats_of(length, mpdu, fcs_error):
            user, last, keep, data = beat
            self.stim.append(entry_of(BEAT, (user << 37) | (last << 36) | (keep << 32) | data))
        self.expect.extend(words)
        return words

    def reset_mid_frame(self, mpdu, beats):
        self.stim.append(entry_of(RESET, (len(self.expect) << 32) | beats))
        for beat in beats_of(len(mpdu), mpdu, 0)[:beats]:
            user, last, keep, data = beat
            self.stim.append(entry_of(BEAT, (user << 37) | (last << 36) | (keep << 32) | data))
        self.table = StationTable()

    def write(self, stem):
        self.stim.append(entry_of(END))
        with open(stem + ".stim.hex", "w") as f:
            f.write("// generated by tests/unit/front/frames.py\n")
            for entry in self.stim:
                f.write("%040x\n" % entry)
        with open(stem + ".expect.hex", "w") as f:
            f.write("// generated by tests/unit/front/frames.py\n")
            for kind, keep, data in self.expect:
                f.write("%010x\n" % ((kind << 36) | (keep << 32) | data))
            f.write("%010x\n" % (7 << 36))


def mac_in_bucket(rng, bucket, first=0x02):
    mac = [first] + [rng.randrange(256) for _ in range(4)]
    folded = 0
    for b in mac:
        folded ^= b
    last = (rng.randrange(16) << 4) | ((folded ^ bucket) & 15)
    mac.append(last)
    assert bucket_of(mac) == bucket
    return mac


def functional(case):
    rng = case.rng
    ap = [0x02, 0x11, 0x22, 0x33, 0x44, 0x55]
    stations = [mac_in_bucket(rng, 5) for _ in range(4)]
    suites = [SUITE_CCMP128, SUITE_CCMP256, SUITE_GCMP128, SUITE_GCMP256]
    for i, mac in enumerate(stations):
        case.add(mac, 10 + i, suites[i])
    extra = mac_in_bucket(rng, 5)
    case.add(extra, 3, SUITE_CCMP128)              # bucket full, refused
    nokey = mac_in_bucket(rng, 9)
    case.add(nokey, 7, SUITE_NONE)
    # The AP's own entry holds its group key base, 62, so key ID 2 wraps to 0
    group_address = [0x01, 0x00, 0x5E, 0x00, 0x00, 0x07]
    case.add(ap, 20, SUITE_CCMP128, group_base=62, group_suite=SUITE_GCMP128)
    case.barrier()

    def body(n):
        return bytes(rng.randrange(256) for _ in range(n))

    mic_of = {SUITE_CCMP128: 8, SUITE_CCMP256: 16, SUITE_GCMP128: 16, SUITE_GCMP256: 16}
    third = [0x02, 0xAA, 0xBB, 0xCC, 0xDD, 0xEE]

    # Every header layout, both directions, every suite and body lengths mod 4
    for i, mac in enumerate(stations):
        suite = suites[i]
        for length in (0, 1, 2, 3, 4, 5, 6, 7, 33, 100):
            for layout in range(5):
                a4 = layout in (3, 4)
                qos = layout in (1, 2, 4)
                order = layout in (2, 4)
                uplink = (length + layout) % 2 == 0
                to_ds, from_ds = (1, 0) if uplink else (0, 1)
                if a4:
                    to_ds, from_ds = 1, 1
                a1, a2 = (ap, mac) if (uplink or a4) else (mac, ap)
                if a4:
                    a1, a2 = list(third), list(mac)
                mpdu = build_mpdu(subtype=8 if qos else 0, to_ds=to_ds, from_ds=from_ds,
                                  protected=True, order=order, retry=True, a1=a1, a2=a2, a3=ap,
                                  a4=[0x02, 9, 8, 7, 6, 5], sn=rng.randrange(4096),
                                  fn=rng.randrange(16), tid=rng.randrange(16),
                                  amsdu=rng.randrange(2), qc_extra=0x70, htc=0xDEADBEEF,
                                  pn=rng.randrange(1 << 48), body=body(length),
                                  mic_len=mic_of[suite], rng=rng)
                case.frame(mpdu)

    # Clear data, management and control frames
    for length in (0, 1, 2, 3, 17, 64):
        for qos in (0, 1):
            mpdu = build_mpdu(subtype=8 if qos else 0, a1=ap, a2=stations[0], a3=ap,
                              sn=rng.randrange(4096), tid=3, body=body(length))
            case.frame(mpdu)
    case.frame(build_mpdu(ftype=0, subtype=8, to_ds=0, from_ds=0, protected=True, a1=ap,
                          a2=stations[1], a3=ap, body=body(40)))
    case.frame(bytes([0xD4, 0x00, 0x00, 0x00]) + bytes(ap))   # ACK, shorter than 24 bytes

    # Unknown station, key without suite, ExtIV clear
    case.frame(build_mpdu(subtype=8, a1=ap, a2=[0x02, 1, 2, 3, 4, 5], a3=ap, protected=True,
                          pn=77, body=body(30), mic_len=8, rng=rng))
    case.frame(build_mpdu(subtype=8, a1=ap, a2=nokey, a3=ap, protected=True, pn=78,
                          body=body(30), mic_len=8, rng=rng))
    case.frame(build_mpdu(subtype=8, a1=ap, a2=stations[0], a3=ap, protected=True, pn=79,
                          ext_iv=False, body=body(30), mic_len=8, rng=rng))

    # Group-addressed frames, looked up by address 2 whatever the DS bits
    for key_id in (2, 1):
        words = case.frame(build_mpdu(subtype=8, to_ds=0, from_ds=1, a1=group_address, a2=ap,
                                      a3=ap, protected=True, pn=5, key_id=key_id, body=body(21),
                                      mic_len=16, rng=rng))
        descriptor = unpack_frame(words)
        assert descriptor["key_index"] == (62 + key_id) % 64
        assert descriptor["suite"] == SUITE_GCMP128 and descriptor["status"] == DECRYPTED
    case.frame(build_mpdu(subtype=0, to_ds=0, from_ds=0, a1=group_address, a2=ap, a3=ap,
                          protected=True, pn=6, key_id=2, body=body(9), mic_len=16, rng=rng))
    case.frame(build_mpdu(subtype=8, to_ds=1, from_ds=0, a1=group_address, a2=stations[2], a3=ap,
                          protected=True, pn=7, key_id=2, body=body(9), mic_len=16, rng=rng))

    # Too short: below the header, below the security header, below the MIC
    full = build_mpdu(subtype=8, a1=ap, a2=stations[2], a3=ap, protected=True, pn=9,
                      body=b"", mic_len=16, rng=rng)
    case.frame(full)                    # empty body, MIC only
    case.frame(full[:20])
    case.frame(full[:30])
    case.frame(full[:40])

    # FCS error, length errors short and long, end inside the header, descriptor only
    good = build_mpdu(subtype=8, a1=ap, a2=stations[3], a3=ap, protected=True, pn=11,
                      body=body(50), mic_len=16, rng=rng)
    case.frame(good, fcs_error=1)
    case.frame(good[:61], length=len(good))
    case.frame(good + body(9), length=len(good))
    case.frame(good[:13], length=len(good))
    case.frame(good[:3], length=len(good), fcs_error=1)
    case.frame(b"", length=0)
    case.frame(b"", length=80)
    clear = build_mpdu(subtype=8, a1=ap, a2=stations[0], a3=ap, body=body(37))
    case.frame(clear[:45], length=len(clear))
    case.frame(clear + body(2), length=len(clear))
    case.frame(clear, length=20)
    case.frame(good[:40], length=len(good))

    # Delete and re-add, then a frame that misses and one that hits the new way
    case.barrier()
    case.delete(5 * 4 + 1)
    case.add(extra, 3, SUITE_CCMP128)
    case.barrier()
    case.frame(build_mpdu(subtype=8, a1=ap, a2=stations[1], a3=ap, protected=True, pn=12,
                          body=body(20), mic_len=16, rng=rng))
    case.frame(build_mpdu(subtype=8, a1=ap, a2=extra, a3=ap, protected=True, pn=13,
                          body=body(20), mic_len=8, rng=rng))

    # Rewrite in place: new key, generation and suite, then a refused rewrite
    # with an address of another bucket, then a rewrite of a deleted entry
    case.barrier()
    index, _ = case.table.lookup(stations[2])
    assert not case.rewrite(index, stations[2], 40, SUITE_GCMP128, generation=1)
    assert case.rewrite(index, mac_in_bucket(rng, 6), 41, SUITE_CCMP128)
    case.delete(index ^ 1)
    fresh = mac_in_bucket(rng, 5)
    assert not case.rewrite(index ^ 1, fresh, 42, SUITE_CCMP256, generation=1)
    case.barrier()
    for mac in (stations[2], fresh, stations[3]):
        case.frame(build_mpdu(subtype=8, a1=ap, a2=mac, a3=ap, protected=True, pn=14,
                              body=body(25), mic_len=16, rng=rng))

    # Multi-link: the example of the interface, then each direction with
    # address 3 equal to and different from the AP's link address
    case.set_ap_mld([0x02, 0x00, 0x00, 0x00, 0x00, 0x01])
    client_mld = [0x02, 0x00, 0x00, 0x00, 0x00, 0x10]
    client = [0x02, 0x00, 0x00, 0x00, 0x01, 0x10]
    ap_link = [0x02, 0x00, 0x00, 0x00, 0x01, 0x01]
    case.add(client, 50, SUITE_CCMP128, mld=client_mld)
    case.barrier()
    words = case.frame(build_mpdu(subtype=8, to_ds=1, from_ds=0, a1=ap_link, a2=client, a3=ap_link,
                                  protected=True, pn=20, tid=5, body=body(40), mic_len=8, rng=rng))
    nonce = b"".join(words[4 + j][2].to_bytes(4, "little") for j in range(4))
    aad = b"".join(words[8 + j][2].to_bytes(4, "little") for j in range(8))
    assert nonce[1:7] == bytes(client_mld)
    assert aad[2:8] == bytes(case.ap_mld) and aad[8:14] == bytes(client_mld)
    assert aad[14:20] == bytes(case.ap_mld)
    outside = [0x02, 0x77, 0x66, 0x55, 0x44, 0x33]
    for to_ds, from_ds, a3 in ((1, 0, outside), (0, 1, ap_link), (0, 1, outside), (1, 1, ap_link)):
        a1, a2 = (ap_link, client) if to_ds else (client, ap_link)
        case.frame(build_mpdu(subtype=8, to_ds=to_ds, from_ds=from_ds, a1=a1, a2=a2, a3=a3,
                              a4=[0x02, 9, 8, 7, 6, 5], protected=True, pn=21, body=body(33),
                              mic_len=8, rng=rng))
    case.barrier()
    index, _ = case.table.lookup(client)
    assert not case.rewrite(index, client, 51, SUITE_GCMP256, mld=client_mld, generation=1)
    case.barrier()
    case.frame(build_mpdu(subtype=8, to_ds=0, from_ds=1, a1=client, a2=ap_link, a3=ap_link,
                          protected=True, pn=22, body=body(17), mic_len=16, rng=rng))
    case.frame(build_mpdu(subtype=8, to_ds=0, from_ds=1, a1=group_address, a2=client, a3=ap_link,
                          protected=True, pn=23, body=body(17), mic_len=16, rng=rng))

    # Commands on another bucket while frames stream
    case.barrier()
    noise = [mac_in_bucket(rng, 14) for _ in range(6)]
    for i in range(40):
        mac = stations[i % 4]
        case.frame(build_mpdu(subtype=8, a1=ap, a2=mac, a3=ap, protected=True, pn=100 + i,
                              body=body(rng.randrange(0, 90)), mic_len=mic_of[suites[i % 4]],
                              rng=rng))
        for j in range(6):
            occupied = [k for k in case.table.entries if k // 4 == 14]
            if (i + j) % 3 == 0:
                case.add(noise[(i + j) % 6], 1, SUITE_CCMP128)
            elif (i + j) % 3 == 1 and occupied:
                case.rewrite(rng.choice(occupied), noise[(i + j) % 6], 2, SUITE_GCMP128,
                             generation=j % 2)
            elif occupied:
                case.delete(rng.choice(occupied))
    case.barrier()

    # Reset in mid-frame clears the table; the first beat after reset is a descriptor
    long_frame = build_mpdu(subtype=8, a1=ap, a2=stations[0], a3=ap, protected=True, pn=500,
                            body=body(200), mic_len=8, rng=rng)
    case.reset_mid_frame(long_frame, 20)
    case.frame(build_mpdu(subtype=8, a1=ap, a2=stations[0], a3=ap, protected=True, pn=501,
                          body=body(20), mic_len=8, rng=rng))
    case.barrier()
    case.add(stations[0], 10, SUITE_CCMP128)
    case.barrier()
    case.frame(build_mpdu(subtype=8, a1=ap, a2=stations[0], a3=ap, protected=True, pn=502,
                          body=body(20), mic_len=8, rng=rng))
    case.barrier()


def workload(case):
    rng = case.rng
    ap = [0x02, 0x11, 0x22, 0x33, 0x44, 0x55]
    mac = mac_in_bucket(rng, 12)
    case.add(mac, 4, SUITE_CCMP128)
    case.barrier()
    for i in range(12):
        body = bytes(rng.randrange(256) for _ in range(1500))
        case.frame(build_mpdu(subtype=8, a1=ap, a2=mac, a3=ap, protected=True, pn=i + 1,
                              body=body, mic_len=8, rng=rng))
    case.barrier()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    case = Case(1)
    functional(case)
    case.write(args.out + "/parser")
    case = Case(2)
    workload(case)
    case.write(args.out + "/workload")


if __name__ == "__main__":
    main()
