"""MPDU and A-MSDU builders for the test cases."""

from dataclasses import dataclass, field

from . import suites

TYPE_MANAGEMENT = 0
TYPE_CONTROL = 1
TYPE_DATA = 2

SUBTYPE_DATA = 0
SUBTYPE_QOS_DATA = 8
SUBTYPE_BEACON = 8
SUBTYPE_ACTION = 13
SUBTYPE_BLOCK_ACK_REQUEST = 8
SUBTYPE_BLOCK_ACK = 9
SUBTYPE_ACK = 13

MORE_FRAGMENTS = 0x04
PROTECTED = 0x40


def mac(text):
    return bytes(int(part, 16) for part in text.split(":"))


def mac_text(address):
    return ":".join(f"{byte:02x}" for byte in address)


def fold(address):
    value = 0
    for byte in address:
        value ^= byte
    return value


def bucket(address):
    return fold(address) & 0xF


BROADCAST = mac("ff:ff:ff:ff:ff:ff")


@dataclass
class Mpdu:
    a1: bytes
    a2: bytes
    a3: bytes
    a4: bytes = None
    frame_type: int = TYPE_DATA
    subtype: int = SUBTYPE_QOS_DATA
    to_ds: int = 0
    from_ds: int = 0
    more_frag: int = 0
    retry: int = 0
    power_management: int = 0
    more_data: int = 0
    order: int = 0
    duration: int = 0x002C
    sn: int = 0
    fn: int = 0
    tid: int = 0
    amsdu: int = 0
    qos_other: int = 0
    ht_control: bytes = b"\x00\x00\x00\x00"
    body: bytes = b""
    suite: int = suites.NONE
    key: bytes = None
    pn: int = 0
    key_id: int = 0
    ext_iv: int = 1
    corrupt: int = None
    aad_addresses: bytes = None
    note: str = ""
    extra: dict = field(default_factory=dict)

    @property
    def qos(self):
        return self.frame_type == TYPE_DATA and bool(self.subtype & 8)

    @property
    def protected(self):
        return self.suite != suites.NONE

    def header(self):
        fc0 = (self.frame_type << 2) | (self.subtype << 4)
        fc1 = (self.to_ds | (self.from_ds << 1) | (self.more_frag << 2)
               | (self.retry << 3) | (self.power_management << 4)
               | (self.more_data << 5) | (int(self.protected) << 6)
               | (self.order << 7))
        sequence = (self.sn << 4) | self.fn
        data = bytes([fc0, fc1]) + self.duration.to_bytes(2, "little")
        data += self.a1 + self.a2 + self.a3 + sequence.to_bytes(2, "little")
        if self.to_ds and self.from_ds:
            data += self.a4
        if self.qos:
            control = (self.tid & 0xF) | (self.amsdu << 7) | (self.qos_other & 0xFF70)
            data += control.to_bytes(2, "little")
            if self.order:
                data += self.ht_control
        return data

    def priority(self):
        return self.tid & 0xF if self.qos else 0

    def encode(self):
        header = self.header()
        if not self.protected:
            return header + bytes(self.body)
        pn = self.pn.to_bytes(6, "little")
        key_octet = (self.key_id << 6) | (self.ext_iv << 5)
        security = bytes([pn[0], pn[1], 0, key_octet, pn[2], pn[3], pn[4], pn[5]])
        # Addresses 1 to 3 of the AAD, and the nonce's address 2, may differ
        # from the header's (MLD addresses)
        protected_header = header
        if self.aad_addresses is not None:
            protected_header = header[:4] + self.aad_addresses + header[22:]
        aad = suites.mask_aad(protected_header, self.qos, self.to_ds and self.from_ds)
        nonce = suites.nonce(self.suite, self.priority(), protected_header[10:16], self.pn)
        sealed = bytearray(suites.seal(self.suite, self.key, nonce, aad, self.body))
        if self.corrupt is not None:
            sealed[self.corrupt] ^= 0x01
        return header + security + bytes(sealed)


def control(subtype, a1, a2=None, rest=b"", flags=0, duration=0x002C):
    """Control frame: frame control with byte 1 from flags, then the duration and addresses."""
    data = bytes([TYPE_CONTROL << 2 | subtype << 4, flags]) + duration.to_bytes(2, "little") + a1
    if a2 is not None:
        data += a2
    return data + rest


def amsdu(subframes, pad_last=False):
    """A-MSDU body from (DA, SA, MSDU) triples, padded to 4 bytes between subframes."""
    body = b""
    for index, (destination, source, msdu) in enumerate(subframes):
        if body and len(body) % 4:
            body += bytes(4 - len(body) % 4)
        body += destination + source + len(msdu).to_bytes(2, "big") + msdu
        if pad_last and index == len(subframes) - 1 and len(body) % 4:
            body += bytes(4 - len(body) % 4)
    return body
