"""CCMP and GCMP as used by the receive path: nonce, AAD, seal and open."""

from cryptography.exceptions import InvalidTag
from cryptography.hazmat.primitives.ciphers.aead import AESCCM, AESGCM

NONE = 0
CCMP128 = 1
CCMP256 = 2
GCMP128 = 3
GCMP256 = 4

NAMES = {NONE: "none", CCMP128: "CCMP-128", CCMP256: "CCMP-256",
         GCMP128: "GCMP-128", GCMP256: "GCMP-256"}
KEY_BYTES = {CCMP128: 16, CCMP256: 32, GCMP128: 16, GCMP256: 32}
MIC_BYTES = {CCMP128: 8, CCMP256: 16, GCMP128: 16, GCMP256: 16}

SECURITY_HEADER_BYTES = 8


def is_gcmp(suite):
    return suite in (GCMP128, GCMP256)


def valid_suite(suite):
    return suite in KEY_BYTES


def mask_aad(header, qos, has_a4):
    """AAD of IEEE Std 802.11-2020, 12.5.3.3.3, from the received MAC header.

    The HT Control field, when present, is not part of the AAD.
    """
    fc0 = header[0]
    fc1 = header[1]
    frame_type = (fc0 >> 2) & 3

    # frame control
    if frame_type == 2:
        fc0 &= 0x8F
    fc1 &= ~0x38 & 0xFF
    fc1 |= 0x40
    if qos:
        fc1 &= 0x7F
    aad = bytes([fc0, fc1]) + header[4:22]

    # sequence control keeps the fragment number only
    aad += bytes([header[22] & 0x0F, 0])
    offset = 24
    if has_a4:
        aad += header[24:30]
        offset = 30

    # QoS control keeps TID and A-MSDU present
    if qos:
        aad += bytes([header[offset] & 0x8F, 0])
    return aad


def nonce(suite, priority, transmitter, pn):
    pn_bytes = pn.to_bytes(6, "big")
    if is_gcmp(suite):
        return bytes(transmitter) + pn_bytes
    return bytes([priority]) + bytes(transmitter) + pn_bytes


def _engine(suite, key):
    key = bytes(key[:KEY_BYTES[suite]])
    if is_gcmp(suite):
        return AESGCM(key)
    return AESCCM(key, tag_length=MIC_BYTES[suite])


def seal(suite, key, nonce_bytes, aad, plaintext):
    """Ciphertext followed by the MIC."""
    return _engine(suite, key).encrypt(nonce_bytes, bytes(plaintext), aad)


def open_(suite, key, nonce_bytes, aad, data):
    """Plaintext, or None when the MIC does not match."""
    try:
        return _engine(suite, key).decrypt(nonce_bytes, bytes(data), aad)
    except InvalidTag:
        return None
