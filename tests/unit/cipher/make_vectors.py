#!/usr/bin/env python3
"""Write the cipher unit's test vectors (cipher_*.hex).

Frames are encrypted with the cryptography package (AESCCM, AESGCM) and
turned into the parser-to-cipher word stream, with the blocks the cipher
must produce. Two vectors are typed in from IEEE Std 802.11-2020, Annex J:
the CCMP-128 test vector (J.6.4) and the GCMP-256 test vector. The other
known-answer frames are built here from their MAC headers: two multi-link
unicast frames whose nonce and AAD carry the MLD addresses, the first of
them again with the link addresses (MIC_FAIL), and a group frame.

The known-answer case is kept in tests/cases and is rewritten with
"make_vectors.py tests/cases --known". make unit-cipher writes every case
into the build directory and stops when the kept copy differs.

Stimulus lines are 68 hex digits, [271:268] = command:
  1 key write  [262] invalidate, [261:256] index, [255:0] key (byte 0 in [7:0])
  2 word       [38:0] word_t {kind, keep, data}
  3 marker     [31:0] run number; the run starts at the next body word
  4 idle       [31:0] clk_d4 cycles without a word
  5 drain      [31:0] expected blocks that must have arrived
  6 reset      [31:0] clk_core cycles of reset
  7 ignore     outputs are not checked until the next reset
  8 ready      [0] 1 = block_ready random, 0 = always high
  9 key write  as 1, but words keep flowing while its handshake runs
  15 end
Expected lines are 34 hex digits: [133:130] = 1 and [129:0] block_t, or 15.
"""

import os
import random
import re
import sys

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
from cryptography.hazmat.primitives.ciphers.aead import AESCCM, AESGCM

NONE, CCMP128, CCMP256, GCMP128, GCMP256 = range(5)
DECRYPTED, CLEAR, NO_STATION, NO_KEY, FCS_ERROR, LENGTH_ERROR = range(6)
MIC_FAIL = 7
DESC, NONCE, AAD, BODY, TAIL = range(5)
START_BLOCK, BODY_BLOCK, END_BLOCK = range(3)


# frame_t of rtl/rra_pkg.sv, most significant field first
FRAME_FIELDS = [
    ("status", 4), ("aad_len", 5), ("pn", 48), ("key_index", 6), ("suite", 3),
    ("key_generation", 1), ("body_len", 14), ("amsdu", 1), ("more_frag", 1),
    ("fn", 4), ("sn", 12), ("group", 1), ("qos", 1), ("tid", 4),
    ("direction", 1), ("station_valid", 1), ("station", 6)]
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "rtl", "rra_pkg.sv")


def package_fields(path):
    text = open(path).read()
    sizes = {name: int(value) for name, value in re.findall(r"localparam int (\w+) = (\d+);", text)}
    body = re.search(r"typedef struct packed \{(.*?)\} frame_t;", text, re.S).group(1)
    fields = []
    for left, name in re.findall(r"logic\s*(?:\[([^\]:]+):0\])?\s*(\w+);", body):
        fields.append((name, eval(left, {}, sizes) + 1 if left else 1))
    return fields


def frame_record(**values):
    unknown = set(values) - {name for name, _ in FRAME_FIELDS}
    assert not unknown, unknown
    record = 0
    for name, width in FRAME_FIELDS:
        field = values.get(name, 0)
        assert 0 <= field < (1 << width), (name, field)
        record = (record << width) | field
    return record


def random_fields(rng, status):
    group = int(rng.random() < 0.2)
    found = status != NO_STATION
    return dict(
        station=rng.randrange(64) if found else 0, station_valid=int(found),
        direction=rng.randint(0, 1), tid=rng.randrange(16), qos=rng.randint(0, 1),
        group=group, sn=rng.randrange(4096), fn=rng.randrange(16),
        more_frag=rng.randint(0, 1), amsdu=rng.randint(0, 1),
        key_generation=0 if group or not found else rng.randint(0, 1))


def mic_length(suite):
    return 8 if suite == CCMP128 else 16


class Case:
    def __init__(self, name):
        self.name = name
        self.stim = []
        self.expect = []

    def key(self, index, key, invalidate=False, background=False):
        value = int.from_bytes(key.ljust(32, b"\0"), "little")
        code = 9 if background else 1
        self.stim.append((code << 268) | (int(invalidate) << 262) | (index << 256) | value)

    def word(self, kind, data, keep=0xF):
        self.stim.append((2 << 268) | (kind << 36) | (keep << 32) | data)

    def command(self, code, value=0):
        self.stim.append((code << 268) | value)

    def block(self, kind, data):
        self.expect.append((1 << 130) | (kind << 128) | data)

    def drain(self):
        self.command(5, len(self.expect))

    def frame(self, suite, key, key_index, body, status=DECRYPTED, tail=None,
              aad_len=None, corrupt=None, key_known=True, rng=random):
        """Send one frame and expect its blocks. key_known False means the
        cipher holds no valid key for key_index (NO_KEY)."""
        fields = random_fields(rng, status)
        if status != DECRYPTED:
            # A pass-through frame comes with zero nonce and AAD words. Only
            # NO_KEY keeps its entry's suite, which is NONE or an unknown code.
            secured = status != CLEAR
            pn = rng.getrandbits(48) if secured else 0
            if status == NO_KEY:
                suite = rng.choice([NONE, 5, 6, 7])
            else:
                suite, key_index = NONE, 0
            return self.frame_raw(suite, key, key_index, body, bytes(0), bytes(0), pn, status, tail,
                                  fields=fields)
        if aad_len is None:
            aad_len = rng.randint(22, 30)
        aad = bytes(rng.getrandbits(8) for _ in range(aad_len))
        pn = rng.getrandbits(48)
        if suite in (GCMP128, GCMP256):
            nonce = bytes(rng.getrandbits(8) for _ in range(6)) + pn.to_bytes(6, "big")
        else:
            nonce = bytes([rng.randint(0, 15)]) + bytes(rng.getrandbits(8) for _ in range(6)) + pn.to_bytes(6, "big")
        return self.frame_raw(suite, key, key_index, body, nonce, aad, pn, status,
                              tail, corrupt, key_known, fields=fields)

    def frame_raw(self, suite, key, key_index, body, nonce, aad, pn, status=DECRYPTED,
                  tail=None, corrupt=None, key_known=True, fields=None, sealed_with=None):
        """sealed_with (nonce, aad) seals the frame under other values than
        the nonce and AAD words that the cipher gets."""
        if tail is None:
            tail = status
        seal_nonce, seal_aad = sealed_with if sealed_with else (nonce, aad)
        protected = status == DECRYPTED
        if protected:
            mic = mic_length(suite)
            if suite in (CCMP128, CCMP256):
                sealed = AESCCM(key, tag_length=mic).encrypt(seal_nonce, body, seal_aad)
            elif suite in (GCMP128, GCMP256):
                sealed = AESGCM(key).encrypt(seal_nonce, body, seal_aad)
            else:
                sealed = bytes(len(body) + mic)
            sealed = bytearray(sealed)
            if corrupt is not None:
                sealed[corrupt % len(sealed)] ^= 0x01
            sealed = bytes(sealed)
            stream = sealed
        else:
            stream = body
        record = frame_record(status=status, aad_len=len(aad), pn=pn, key_index=key_index, suite=suite,
                              body_len=len(body), **(fields or {}))

        for j in range(4):
            self.word(DESC, (record >> (32 * j)) & 0xFFFFFFFF)
        padded_nonce = nonce.ljust(16, b"\0")
        for j in range(4):
            self.word(NONCE, int.from_bytes(padded_nonce[4 * j:4 * j + 4], "little"))
        padded_aad = aad.ljust(32, b"\0")
        for j in range(8):
            self.word(AAD, int.from_bytes(padded_aad[4 * j:4 * j + 4], "little"))
        for j in range(0, len(stream), 4):
            piece = stream[j:j + 4]
            self.word(BODY, int.from_bytes(piece.ljust(4, b"\0"), "little"), (1 << len(piece)) - 1)
        self.word(TAIL, tail)

        # Expected blocks
        decrypting = protected and suite != NONE and key_known
        if decrypting:
            ciphertext = stream[:len(body)]
            if suite in (CCMP128, CCMP256):
                counter = bytes([1]) + nonce + (1).to_bytes(2, "big")
            else:
                counter = nonce + (2).to_bytes(4, "big")
            keystream = Cipher(algorithms.AES(key), modes.CTR(counter)).encryptor().update(bytes(len(body)))
            out = bytes(a ^ b for a, b in zip(ciphertext, keystream))
        else:
            out = stream[:len(body)]
        self.block(START_BLOCK, record)
        for j in range(0, len(out), 16):
            self.block(BODY_BLOCK, int.from_bytes(out[j:j + 16].ljust(16, b"\0"), "little"))
        if tail != DECRYPTED:
            verdict = tail
        elif not decrypting:
            verdict = NO_KEY if protected else tail
        elif corrupt is not None or sealed_with is not None:
            verdict = MIC_FAIL
        else:
            verdict = DECRYPTED
        self.block(END_BLOCK, verdict)
        return out

    def write(self, directory, generator):
        header = f"// generated by {generator}, do not edit\n"
        with open(os.path.join(directory, self.name + ".stim.hex"), "w") as f:
            f.write(header)
            for entry in self.stim + [15 << 268]:
                f.write(f"{entry:068x}\n")
        with open(os.path.join(directory, self.name + ".expect.hex"), "w") as f:
            f.write(header)
            for entry in self.expect + [15 << 130]:
                f.write(f"{entry:034x}\n")


def address(text):
    return bytes.fromhex(text.replace(":", ""))


def header_aad(control, address1, address2, address3, sequence, qos_control=None):
    """AAD of IEEE Std 802.11-2020, 12.5.3.3.3, for a three-address header."""
    second = (control[1] & ~0x38) | 0x40
    if qos_control is not None:
        second &= 0x7F
    aad = bytes([control[0] & 0x8F, second]) + address1 + address2 + address3 + bytes([sequence[0] & 0x0F, 0])
    if qos_control is not None:
        aad += bytes([qos_control[0] & 0x8F, 0])
    return aad


def header_nonce(suite, tid, address2, pn):
    if suite in (GCMP128, GCMP256):
        return address2 + pn.to_bytes(6, "big")
    return bytes([tid]) + address2 + pn.to_bytes(6, "big")


def multi_link(uplink, address1, address2, address3, station_mld, ap_mld):
    """Nonce address and AAD addresses 1 to 3 between two MLDs."""
    if uplink:
        return station_mld, ap_mld, station_mld, ap_mld if address3 == address1 else address3
    return ap_mld, station_mld, ap_mld, ap_mld if address3 == address2 else address3


def known_answers():
    case = Case("cipher_known")

    # IEEE Std 802.11-2020, J.6.4, CCMP-128 test vector
    tk = bytes.fromhex("c97c1f67ce371185514a8a19f2bdd52f")
    nonce = bytes.fromhex("005030f1844408b5039776e70c")
    aad = bytes.fromhex("08400fd2e128a57c5030f1844408abaea5b8fcba0000")
    plain = bytes.fromhex("f8ba1a55d02f85ae967bb62fb6cda8eb7e78a050")
    sealed = bytes.fromhex("f3d0a2fe9a3dbf2342a643e43246e80c3c04d019" "7845ce0b16f97623")
    assert AESCCM(tk, tag_length=8).encrypt(nonce, plain, aad) == sealed
    assert header_aad(bytes([0x08, 0x48]), address("0f:d2:e1:28:a5:7c"), address("50:30:f1:84:44:08"),
                      address("ab:ae:a5:b8:fc:ba"), bytes([0x80, 0x33])) == aad
    case.key(3, tk)
    case.frame_raw(CCMP128, tk, 3, plain, nonce, aad, 0xB5039776E70C,
                   fields=dict(station=9, station_valid=1, sn=0x338))

    # IEEE Std 802.11-2020, Annex J, GCMP-256 test vector
    tk = bytes.fromhex("c97c1f67ce371185514a8a19f2bdd52f000102030405060708090a0b0c0d0e0f")
    nonce = bytes.fromhex("5030f1844408" "00895f5f2b08")
    aad = bytes.fromhex("88400fd2e128a57c5030f18444085030f184440800000300")
    plain = bytes(range(0x28))
    sealed = bytes.fromhex(
        "658343c8b14447d9211defd46ad89c710c6fc33333236e3997b9176a5a8be779b21266555e70ad79"
        "11431685909547" "3d5b1bd596b3dea3bf")
    assert AESGCM(tk).encrypt(nonce, plain, aad) == sealed
    case.key(40, tk)
    case.frame_raw(GCMP256, tk, 40, plain, nonce, aad, 0x00895F5F2B08,
                   fields=dict(station=9, station_valid=1, qos=1, tid=3))

    # Multi-link devices: the AP MLD, its link on this channel and two clients
    ap_mld = address("02:00:00:00:00:01")
    ap_link = address("02:00:00:00:01:01")
    client_mld = address("02:00:00:00:00:10")
    client_link = address("02:00:00:00:01:10")
    other_mld = address("02:00:00:00:00:3f")
    other_link = address("02:00:00:00:01:3f")

    # Uplink QoS data, CCMP-256, address 3 equal to address 1. Retry, PwrMgt
    # and the QoS ack policy and TXOP bits are set, so the AAD must mask them.
    tk = bytes.fromhex("8f2e61b4c7d0193a5e47f8a2b6c9d1e03f5a7c8e9b0d2f41a3c5e7f90b1d3f52")
    pn = 0x0000A1B2C3D4
    control, sequence, qos_control = bytes([0x88, 0x59]), bytes([0x30, 0x12]), bytes([0xB5, 0x07])
    nonce_address, aad1, aad2, aad3 = multi_link(True, ap_link, client_link, ap_link, client_mld, ap_mld)
    assert (aad1, aad2, aad3) == (ap_mld, client_mld, ap_mld)
    nonce = header_nonce(CCMP256, 5, nonce_address, pn)
    aad = header_aad(control, aad1, aad2, aad3, sequence, qos_control)
    link_nonce = header_nonce(CCMP256, 5, client_link, pn)
    link_aad = header_aad(control, ap_link, client_link, ap_link, sequence, qos_control)
    plain = bytes((7 * n + 3) & 0xFF for n in range(50))
    uplink = dict(station=42, station_valid=1, qos=1, tid=5, sn=0x123, amsdu=1, key_generation=1)
    case.key(17, tk)
    assert case.frame_raw(CCMP256, tk, 17, plain, nonce, aad, pn, fields=uplink) == plain

    # The same frame with the link addresses in its nonce and AAD
    case.frame_raw(CCMP256, tk, 17, plain, link_nonce, link_aad, pn, fields=uplink, sealed_with=(nonce, aad))

    # Downlink QoS data fragment 2, GCMP-128, address 3 another source
    tk = bytes.fromhex("5c1e9a7b3d2f4c6e8a0b1d3f5e7a9c2b")
    pn = 0x00000000BEEF
    control, sequence, qos_control = bytes([0x88, 0x66]), bytes([0xF2, 0x7F]), bytes([0x06, 0x00])
    source = address("02:00:00:00:02:20")
    nonce_address, aad1, aad2, aad3 = multi_link(False, other_link, ap_link, source, other_mld, ap_mld)
    assert (aad1, aad2, aad3) == (other_mld, ap_mld, source)
    nonce = header_nonce(GCMP128, 6, nonce_address, pn)
    aad = header_aad(control, aad1, aad2, aad3, sequence, qos_control)
    plain = bytes((255 - 11 * n) & 0xFF for n in range(33))
    case.key(18, tk)
    assert case.frame_raw(GCMP128, tk, 18, plain, nonce, aad, pn,
                          fields=dict(station=63, station_valid=1, direction=1, qos=1, tid=6, sn=0x7FF,
                                      fn=2, more_frag=1)) == plain

    # Group frame from the AP with the header addresses, GCMP-256. Group key
    # base 63 and key ID 1 give key index 0.
    tk = bytes.fromhex("d4c3b2a1f0e9d8c7b6a5948372615049" "3827160514f3e2d1c0bfae9d8c7b6a59")
    pn = 0x000000001234
    control, sequence, qos_control = bytes([0x88, 0x42]), bytes([0x60, 0x45]), bytes([0x20, 0x00])
    nonce = header_nonce(GCMP256, 0, ap_link, pn)
    aad = header_aad(control, address("01:00:5e:00:00:fb"), ap_link, address("02:00:00:00:03:30"), sequence,
                     qos_control)
    plain = bytes((n * n + 1) & 0xFF for n in range(64))
    case.key(0, tk)
    assert case.frame_raw(GCMP256, tk, (63 + 1) % 64, plain, nonce, aad, pn,
                          fields=dict(station=5, station_valid=1, direction=1, qos=1, group=1,
                                      sn=0x456)) == plain
    case.drain()
    return case


def random_frames(seed, count):
    rng = random.Random(seed)
    case = Case("cipher_random")
    keys = {}
    for index in range(0, 64, 3):
        keys[index] = bytes(rng.getrandbits(8) for _ in range(32))
        case.key(index, keys[index])
    suites = [CCMP128, CCMP256, GCMP128, GCMP256]
    lengths = [0, 1, 7, 8, 15, 16, 17, 31, 32, 33, 48, 100, 255, 256, 513, 1500]
    for n in range(count):
        suite = rng.choice(suites)
        body_len = rng.choice(lengths) if rng.random() < 0.6 else rng.randint(0, 700)
        body = bytes(rng.getrandbits(8) for _ in range(body_len))
        roll = rng.random()
        index = rng.choice(list(keys))
        key = keys[index][:16] if suite in (CCMP128, GCMP128) else keys[index]
        if roll < 0.06:
            case.frame(suite, key, rng.choice([1, 2, 4, 5]), body, key_known=False, rng=rng)
        elif roll < 0.12:
            case.frame(suite, key, index, body, status=rng.choice([CLEAR, NO_STATION, NO_KEY]), rng=rng)
        elif roll < 0.20:
            case.frame(suite, key, index, body, corrupt=rng.randint(0, 10000), rng=rng)
        elif roll < 0.24:
            case.frame(suite, key, index, body, tail=rng.choice([FCS_ERROR, LENGTH_ERROR]), rng=rng)
        elif roll < 0.27:
            case.frame(NONE, key, index, body, key_known=False, rng=rng)
        elif roll < 0.30:
            # key replaced between two frames
            keys[index] = bytes(rng.getrandbits(8) for _ in range(32))
            case.key(index, keys[index])
            key = keys[index][:16] if suite in (CCMP128, GCMP128) else keys[index]
            case.frame(suite, key, index, body, rng=rng)
        elif roll < 0.32:
            # key invalidated, then written again
            case.key(index, bytes(32), invalidate=True)
            case.frame(suite, key, index, body, key_known=False, rng=rng)
            case.key(index, keys[index])
        else:
            case.frame(suite, key, index, body, rng=rng)
        if rng.random() < 0.08:
            case.command(4, rng.randint(1, 60))
        if rng.random() < 0.15:
            # rewrite a key with its own value while frames flow, to meet
            # frame key reads on the SRAM port
            again = rng.choice(list(keys))
            case.key(again, keys[again], background=True)
        if n == count // 2:
            case.drain()
            case.command(8, 1)
    case.drain()

    # A key write while a frame that uses the same key is in flight
    index = 9
    old = keys[index]
    new = bytes(rng.getrandbits(8) for _ in range(32))
    mark = len(case.stim)
    case.frame(GCMP256, old, index, bytes(range(200)), rng=rng)
    frame_words = case.stim[mark:]
    del case.stim[mark:]
    case.stim.extend(frame_words[:30])
    case.key(index, new)
    case.stim.extend(frame_words[30:])
    keys[index] = new
    case.frame(GCMP256, new, index, bytes(range(100)), rng=rng)
    case.drain()

    # Reset in mid-frame, then a word in the first cycle after it
    case.command(7)
    case.frame(CCMP128, keys[0][:16], 0, bytes(300), rng=rng)
    del case.expect[-21:]
    del case.stim[-40:]
    case.command(6, 7)
    case.frame(CCMP256, keys[0], 0, bytes(50), key_known=False, rng=rng)
    case.key(0, keys[0])
    case.frame(CCMP256, keys[0], 0, bytes(50), rng=rng)
    case.drain()
    return case


def sustained(name, suites, frames, seed):
    rng = random.Random(seed)
    case = Case(name)
    keys = []
    for index in range(8):
        keys.append(bytes(rng.getrandbits(8) for _ in range(32)))
        case.key(index, keys[index])
    case.command(3, 1)
    for n in range(frames):
        suite = suites[n % len(suites)]
        index = n % 8
        key = keys[index][:16] if suite in (CCMP128, GCMP128) else keys[index]
        body = bytes(rng.getrandbits(8) for _ in range(1500))
        case.frame(suite, key, index, body, rng=rng)
    case.drain()
    return case


def main():
    # make_vectors.py DIRECTORY [--known]: all cases, or only the known answers
    if package_fields(PACKAGE) != FRAME_FIELDS:
        sys.exit("make_vectors.py: FRAME_FIELDS no longer matches frame_t in rtl/rra_pkg.sv")
    directory = sys.argv[1]
    generator = "tests/unit/cipher/make_vectors.py"
    known_answers().write(directory, generator)
    if "--known" in sys.argv[2:]:
        return
    random_frames(2024, 400).write(directory, generator)
    sustained("cipher_sustained_128", [CCMP128, GCMP128], 12, 7).write(directory, generator)
    sustained("cipher_sustained_256", [CCMP256, GCMP256], 12, 8).write(directory, generator)


if __name__ == "__main__":
    main()
