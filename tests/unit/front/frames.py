#!/usr/bin/env python3
"""Parser unit stimulus: station commands and MPDUs, with the expected cipher words."""

import argparse
import random

SUITE_NONE, SUITE_CCMP128, SUITE_CCMP256, SUITE_GCMP128, SUITE_GCMP256 = range(5)
DECRYPTED, CLEAR, NO_STATION, NO_KEY, FCS_ERROR, LENGTH_ERROR, FORMAT_ERROR = range(7)
DESC, NONCE, AAD, BODY, TAIL = range(5)

# frame_t fields, most significant first
FRAME_FIELDS = [("status", 4), ("aad_len", 5), ("pn", 48), ("key_index", 6), ("suite", 3),
                ("body_len", 14), ("amsdu", 1), ("more_frag", 1), ("fn", 4), ("sn", 12),
                ("group", 1), ("qos", 1), ("tid", 4), ("direction", 1), ("station_valid", 1),
                ("station", 7)]


def pack_frame(fields):
    value = 0
    for name, width in FRAME_FIELDS:
        value = (value << width) | (fields.get(name, 0) & ((1 << width) - 1))
    return value


def bucket_of(mac):
    folded = 0
    for b in mac:
        folded ^= b
    return folded & 31


def mac_value(mac):
    return int.from_bytes(bytes(mac), "little")


class StationTable:
    def __init__(self):
        self.entries = {}

    def add(self, mac, key_index, suite):
        bucket = bucket_of(mac)
        for way in range(4):
            index = bucket * 4 + way
            if index not in self.entries:
                self.entries[index] = (list(mac), key_index, suite)
                return index, False
        return bucket * 4, True

    def delete(self, index):
        self.entries.pop(index, None)

    def lookup(self, mac):
        bucket = bucket_of(mac)
        for way in range(4):
            index = bucket * 4 + way
            entry = self.entries.get(index)
            if entry and entry[0] == list(mac):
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


def model_parser(mpdu, length, table):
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
    if from_ds and not to_ds:
        station_mac, direction = a1, 1
    else:
        station_mac, direction = a2, 0
    index, entry = table.lookup(station_mac)
    hit = index is not None
    suite = entry[2] if hit else 0
    key_index = entry[1] if hit else 0
    mic = 8 if suite == SUITE_CCMP128 else 16
    sec = data[hdr:hdr + 8]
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
                  suite=suite if (secured and hit) else 0, body_len=body_len,
                  amsdu=int(bool(qos and (qc >> 7))), more_frag=(fc >> 10) & 1,
                  fn=data[22] & 15, sn=(data[22] >> 4) | (data[23] << 4),
                  group=a1[0] & 1, qos=int(bool(qos)), tid=tid, direction=direction,
                  station_valid=int(hit), station=index if hit else 0)
    # AAD and nonce
    aad = b""
    nonce = bytes(16)
    if decrypt:
        afc = fc & ~((7 << 4) | (1 << 11) | (1 << 12) | (1 << 13))
        afc |= 1 << 14
        if qos:
            afc &= ~(1 << 15)
        aad = afc.to_bytes(2, "little") + data[4:22] + bytes([data[22] & 15, 0])
        if a4:
            aad += data[24:30]
        if qos:
            aad += bytes([qc & 0x8F, 0])
        pn_be = pn.to_bytes(6, "big")
        if suite in (SUITE_GCMP128, SUITE_GCMP256):
            nonce = bytes(a2) + pn_be + bytes(4)
        else:
            nonce = bytes([tid]) + bytes(a2) + pn_be + bytes(3)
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


class Case:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.table = StationTable()
        self.stim = []
        self.expect = []

    def add(self, mac, key_index, suite):
        index, full = self.table.add(mac, key_index, suite)
        data = mac_value(mac) | (key_index << 48) | (suite << 54)
        self.stim.append((1 << 100) | ((int(full) << 7 | index) << 64) | data)

    def delete(self, index):
        self.table.delete(index)
        self.stim.append((2 << 100) | index)

    def barrier(self):
        self.stim.append((6 << 100) | len(self.expect))

    def frame(self, mpdu, length=None, fcs_error=0):
        if length is None:
            length = len(mpdu)
        words, final = model_parser(mpdu, length, self.table)
        if final not in (FORMAT_ERROR, LENGTH_ERROR) and fcs_error:
            final = FCS_ERROR
        words.append((TAIL, 15, final))
        for beat in beats_of(length, mpdu, fcs_error):
            user, last, keep, data = beat
            self.stim.append((3 << 100) | (user << 37) | (last << 36) | (keep << 32) | data)
        self.expect.extend(words)
        return final

    def reset_mid_frame(self, mpdu, beats):
        self.stim.append((7 << 100) | (len(self.expect) << 32) | beats)
        for beat in beats_of(len(mpdu), mpdu, 0)[:beats]:
            user, last, keep, data = beat
            self.stim.append((3 << 100) | (user << 37) | (last << 36) | (keep << 32) | data)
        self.table = StationTable()

    def write(self, stem):
        self.stim.append(15 << 100)
        with open(stem + ".stim.hex", "w") as f:
            f.write("// generated by tests/unit/front/frames.py\n")
            for entry in self.stim:
                f.write("%026x\n" % entry)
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
    last = (rng.randrange(8) << 5) | ((folded ^ bucket) & 31)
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
    group_address = [0x01, 0x00, 0x5E, 0x00, 0x00, 0x07]
    case.add(group_address, 33, SUITE_GCMP128)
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

    # Group-addressed downlink keyed by A1
    case.frame(build_mpdu(subtype=8, to_ds=0, from_ds=1, a1=group_address, a2=ap, a3=ap,
                          protected=True, pn=5, body=body(21), mic_len=16, rng=rng))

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

    # Commands on another bucket while frames stream
    case.barrier()
    noise = [mac_in_bucket(rng, 30) for _ in range(6)]
    for i in range(40):
        mac = stations[i % 4]
        case.frame(build_mpdu(subtype=8, a1=ap, a2=mac, a3=ap, protected=True, pn=100 + i,
                              body=body(rng.randrange(0, 90)), mic_len=mic_of[suites[i % 4]],
                              rng=rng))
        for j in range(6):
            if (i + j) % 2 == 0:
                case.add(noise[(i + j) % 6], 1, SUITE_CCMP128)
            else:
                occupied = [k for k in case.table.entries if k // 4 == 30]
                if occupied:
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
