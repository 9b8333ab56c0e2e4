"""Cipher suites and the parser's nonce and AAD against published vectors."""

from model import frames, rra_model, suites
from model.rra_model import Rra

# IEEE Std 802.11-2020, Annex J, J.6.4 (CCMP test vector)
CCMP_TK = bytes.fromhex("c97c1f67ce371185514a8a19f2bdd52f")
CCMP_PN = 0xB5039776E70C
CCMP_HEADER = bytes.fromhex("0848c32c0fd2e128a57c5030f1844408abaea5b8fcba8033")
CCMP_MUTED_HEADER = bytes.fromhex("08400fd2e128a57c5030f1844408abaea5b8fcba0000")
CCMP_HEADER_FIELD = bytes.fromhex("0ce70020769703b5")
CCMP_NONCE = bytes.fromhex("005030f1844408b5039776e70c")
CCMP_PLAINTEXT = bytes.fromhex("f8ba1a55d02f85ae967bb62fb6cda8eb7e78a050")
CCMP_CIPHERTEXT = bytes.fromhex("f3d0a2fe9a3dbf2342a643e43246e80c3c04d019")
CCMP_MIC = bytes.fromhex("7845ce0b16f97623")

# NIST SP 800-38C, Appendix C, Examples 1 and 2
CCM_KEY = bytes.fromhex("404142434445464748494a4b4c4d4e4f")

# The Galois/Counter Mode of Operation (GCM), McGrew and Viega, Appendix B,
# Test Cases 2, 4, 14 and 16
GCM_KEY = bytes.fromhex("feffe9928665731c6d6a8f9467308308")
GCM_IV = bytes.fromhex("cafebabefacedbaddecaf888")
GCM_AAD = bytes.fromhex("feedfacedeadbeeffeedfacedeadbeefabaddad2")
GCM_PLAINTEXT = bytes.fromhex(
    "d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
    "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b39")
GCM_CIPHERTEXT_4 = bytes.fromhex(
    "42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e"
    "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091")
GCM_TAG_4 = bytes.fromhex("5bc94fbc3221a5db94fae95ae7121a47")
GCM_TAG_16 = bytes.fromhex("76fc6ece0f4e1768cddf8853bb2d551b")


def ccmp_vector_mpdu():
    return CCMP_HEADER + CCMP_HEADER_FIELD + CCMP_CIPHERTEXT + CCMP_MIC


def test_ccmp_nonce_and_aad():
    transmitter = CCMP_HEADER[10:16]
    assert suites.mask_aad(CCMP_HEADER, qos=False, has_a4=False) == CCMP_MUTED_HEADER
    assert suites.nonce(suites.CCMP128, 0, transmitter, CCMP_PN) == CCMP_NONCE
    sealed = suites.seal(suites.CCMP128, CCMP_TK, CCMP_NONCE, CCMP_MUTED_HEADER,
                         CCMP_PLAINTEXT)
    assert sealed == CCMP_CIPHERTEXT + CCMP_MIC


def test_ccmp_builder_matches_vector():
    mpdu = frames.Mpdu(a1=CCMP_HEADER[4:10], a2=CCMP_HEADER[10:16], a3=CCMP_HEADER[16:22],
                       subtype=frames.SUBTYPE_DATA, retry=1, duration=0x2CC3, sn=0x338,
                       body=CCMP_PLAINTEXT, suite=suites.CCMP128, key=CCMP_TK, pn=CCMP_PN)
    assert mpdu.encode() == ccmp_vector_mpdu()


def station_entry(model, address, key_index, suite, key):
    for word in range(len(key) // 2):
        model.ring_write(rra_model.REG_KEY_DATA + word, int.from_bytes(key[2 * word:2 * word + 2],
                                                                       "little"))
    model.ring_write(rra_model.REG_KEY_COMMAND, 0x8000 | key_index)
    # Address 1 of the vector is group-addressed, so word 1's group key
    # (base + key ID 0) decrypts it.
    entry = int.from_bytes(address, "little") | key_index << 48 | suite << 54
    for word in range(4):
        model.ring_write(rra_model.REG_STATION_DATA + word, (entry >> (16 * word)) & 0xFFFF)
        model.ring_write(rra_model.REG_STATION_DATA_HIGH + word,
                         ((key_index << 48 | suite << 54) >> (16 * word)) & 0xFFFF)
    model.ring_write(rra_model.REG_STATION_COMMAND, 0x4000)
    return model.station_status & 0x3F


def test_model_decrypts_ccmp_vector():
    model = Rra()
    index = station_entry(model, CCMP_HEADER[10:16], 7, suites.CCMP128, CCMP_TK)
    data = ccmp_vector_mpdu()
    model.mpdu(len(data), data)
    word = model.beats[0].data
    assert (word >> 14) & 0xF == rra_model.DECRYPTED
    assert word & 0x3FFF == len(CCMP_PLAINTEXT)
    assert (word >> 32) & 0x7F == index
    payload = b"".join(beat.data.to_bytes(8, "little") for beat in model.beats[1:])
    assert payload[:len(CCMP_PLAINTEXT)] == CCMP_PLAINTEXT


def test_model_rejects_ccmp_vector_with_wrong_mic():
    model = Rra()
    station_entry(model, CCMP_HEADER[10:16], 7, suites.CCMP128, CCMP_TK)
    data = bytearray(ccmp_vector_mpdu())
    data[-1] ^= 0x80
    model.mpdu(len(data), bytes(data))
    assert (model.beats[0].data >> 14) & 0xF == rra_model.MIC_FAIL
    assert len(model.beats) == 1


def test_ccm_examples():
    # CCMP always uses 8- or 16-byte MICs, so these call the engine directly.
    from cryptography.hazmat.primitives.ciphers.aead import AESCCM
    example_1 = AESCCM(CCM_KEY, tag_length=4).encrypt(
        bytes.fromhex("10111213141516"), bytes.fromhex("20212223"),
        bytes.fromhex("0001020304050607"))
    assert example_1 == bytes.fromhex("7162015b4dac255d")
    example_2 = AESCCM(CCM_KEY, tag_length=6).encrypt(
        bytes.fromhex("1011121314151617"), bytes.fromhex("202122232425262728292a2b2c2d2e2f"),
        bytes.fromhex("000102030405060708090a0b0c0d0e0f"))
    assert example_2 == bytes.fromhex("d2a1f0e051ea5f62081a7792073d593d1fc64fbfaccd")


def test_gcmp_zero_key_cases():
    nonce = suites.nonce(suites.GCMP128, 0, bytes(6), 0)
    assert nonce == bytes(12)
    case_2 = suites.seal(suites.GCMP128, bytes(16), nonce, b"", bytes(16))
    assert case_2 == bytes.fromhex("0388dace60b6a392f328c2b971b2fe78"
                                   "ab6e47d42cec13bdf53a67b21257bddf")
    case_14 = suites.seal(suites.GCMP256, bytes(32), nonce, b"", bytes(16))
    assert case_14 == bytes.fromhex("cea7403d4d606b6e074ec5d3baf39d18"
                                    "d0d1c8a799996bf0265b98b5d48ab919")


def test_gcmp_nonce_layout_with_aad():
    # The GCM IV splits exactly into A2 and PN (PN5 first).
    transmitter = GCM_IV[:6]
    pn = int.from_bytes(GCM_IV[6:], "big")
    nonce = suites.nonce(suites.GCMP128, 0x5, transmitter, pn)
    assert nonce == GCM_IV
    sealed = suites.seal(suites.GCMP128, GCM_KEY, nonce, GCM_AAD, GCM_PLAINTEXT)
    assert sealed == GCM_CIPHERTEXT_4 + GCM_TAG_4
    sealed = suites.seal(suites.GCMP256, GCM_KEY + GCM_KEY, nonce, GCM_AAD, GCM_PLAINTEXT)
    assert sealed[-16:] == GCM_TAG_16
    assert suites.open_(suites.GCMP128, GCM_KEY, nonce, GCM_AAD,
                        GCM_CIPHERTEXT_4 + GCM_TAG_4) == GCM_PLAINTEXT
    assert suites.open_(suites.GCMP128, GCM_KEY, nonce, GCM_AAD[:-1] + b"\x00",
                        GCM_CIPHERTEXT_4 + GCM_TAG_4) is None


def test_qos_aad_masks():
    mpdu = frames.Mpdu(a1=frames.mac("02:00:00:00:00:01"), a2=frames.mac("02:00:00:00:00:02"),
                       a3=frames.mac("02:00:00:00:00:03"), to_ds=1, retry=1,
                       power_management=1, more_data=1, order=1, sn=0x123, fn=5, tid=6,
                       amsdu=1, qos_other=0xFF70, suite=suites.CCMP128, key=bytes(16), pn=1)
    header = mpdu.header()
    assert len(header) == 30
    aad = suites.mask_aad(header, qos=True, has_a4=False)
    assert len(aad) == 24
    assert aad[0:2] == bytes([0x88, 0x41])
    assert aad[20:22] == bytes([0x05, 0x00])
    assert aad[22:24] == bytes([0x86, 0x00])
