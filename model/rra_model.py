"""Reference model of Gmundena-RRA: MPDUs and ring accesses in, output beats out."""

import sys
from dataclasses import dataclass, field, replace

from . import hexio
from . import suites

# Status codes of the output status word
DECRYPTED = 0
CLEAR = 1
NO_STATION = 2
NO_KEY = 3
FCS_ERROR = 4
LENGTH_ERROR = 5
FORMAT_ERROR = 6
MIC_FAIL = 7
REPLAY = 8
DUPLICATE = 9
OLD = 10
FRAGMENT_ERROR = 11

STATUS_NAMES = ["DECRYPTED", "CLEAR", "NO_STATION", "NO_KEY", "FCS_ERROR",
                "LENGTH_ERROR", "FORMAT_ERROR", "MIC_FAIL", "REPLAY",
                "DUPLICATE", "OLD", "FRAGMENT_ERROR"]

SESSIONS = 32
PARTIALS = 4
HELD_PLACES = 32
STATIONS = 64
KEYS = 64
CHUNKS = 256
CHUNK_BYTES = 64
WINDOW = 32
SN_MODULO = 4096

# Register map
REG_ID = 0x0000
REG_CONTROL = 0x0001
REG_TIMEOUT = 0x0002
REG_FREE_CHUNKS = 0x0003
REG_AP_MLD_ADDRESS = 0x0004
REG_KEY_DATA = 0x0010
REG_KEY_COMMAND = 0x0020
REG_KEY_STATUS = 0x0021
REG_STATION_DATA = 0x0030
REG_STATION_COMMAND = 0x0034
REG_STATION_STATUS = 0x0035
REG_STATION_DATA_HIGH = 0x0036
REG_COUNTERS = 0x0040

ID_VALUE = 0x5241
TIMEOUT_RESET = 0x0100

COUNTER_STORED = 0
COUNTER_STATUS = 1
COUNTER_FORCED = 13
COUNTER_UNORDERED = 14
COUNTER_FLUSHED = 15
COUNTER_OUT = 16
COUNTER_REFUSED = 17
COUNTER_NAMES = (["stored"] + [f"status_{name.lower()}" for name in STATUS_NAMES]
                 + ["forced", "unordered", "flushed", "out", "station_refused"])
COUNTER_COUNT = len(COUNTER_NAMES)


class ModelError(Exception):
    pass


@dataclass
class Frame:
    """Fields of frame_t that reach the output, plus the body bytes."""
    status: int
    sn: int = 0
    fn: int = 0
    tid: int = 0
    qos: int = 0
    group: int = 0
    more_frag: int = 0
    amsdu: int = 0
    direction: int = 0
    station_valid: int = 0
    station: int = 0
    protected: int = 0
    pn: int = 0
    key_generation: int = 0
    body_len: int = 0
    body: bytes = b""
    chunks: int = 1
    reassembled: int = 0


@dataclass
class Release:
    frame: Frame
    discard: bool = False
    reordered: int = 0
    unordered: int = 0
    forced: int = 0
    flushed: int = 0


@dataclass
class Session:
    head: int
    last_pn: int = None
    key_generation: int = 0
    latest_generation: int = 0
    held: dict = field(default_factory=dict)


@dataclass
class Station:
    """Both words of a station entry."""
    word0: int
    word1: int

    @property
    def address(self):
        return (self.word0 & ((1 << 48) - 1)).to_bytes(6, "little")

    @property
    def key_index(self):
        return (self.word0 >> 48) & 0x3F

    @property
    def suite(self):
        return (self.word0 >> 54) & 0x7

    @property
    def key_generation(self):
        return (self.word0 >> 57) & 1

    @property
    def multi_link(self):
        return (self.word0 >> 58) & 1

    @property
    def mld_address(self):
        return (self.word1 & ((1 << 48) - 1)).to_bytes(6, "little")

    @property
    def group_key_base(self):
        return (self.word1 >> 48) & 0x3F

    @property
    def group_suite(self):
        return (self.word1 >> 54) & 0x7


def chunk_count(body_len):
    return max(1, -(-body_len // CHUNK_BYTES))


def status_word(frame, status, length, reordered=0, unordered=0, forced=0,
                flushed=0, amsdu=0, subframe=0, reassembled=0):
    word = length & 0x3FFF
    word |= (status & 0xF) << 14
    word |= reordered << 18
    word |= forced << 19
    word |= unordered << 20
    word |= flushed << 21
    word |= reassembled << 22
    word |= amsdu << 23
    word |= (subframe & 0x3F) << 24
    word |= frame.direction << 30
    word |= frame.station_valid << 31
    word |= (frame.station & 0x7F) << 32
    word |= (frame.tid & 0xF) << 39
    word |= (frame.sn & 0xFFF) << 43
    return word


def describe_status_word(word):
    status = (word >> 14) & 0xF
    flags = [name for bit, name in ((18, "reordered"), (19, "forced"), (20, "unordered"),
                                    (21, "flushed"), (22, "reassembled"), (23, "amsdu"))
             if (word >> bit) & 1]
    text = (f"station {(word >> 32) & 0x7F}{'' if (word >> 31) & 1 else ' (none)'} "
            f"dir {(word >> 30) & 1} tid {(word >> 39) & 0xF} sn {(word >> 43) & 0xFFF} "
            f"{STATUS_NAMES[status] if status < len(STATUS_NAMES) else status} "
            f"length {word & 0x3FFF}")
    if (word >> 23) & 1:
        text += f" subframe {(word >> 24) & 0x3F}"
    if flags:
        text += " " + ",".join(flags)
    return text


class Rra:
    def __init__(self):
        self.reset()

    def reset(self):
        self.control = 1
        self.timeout = TIMEOUT_RESET
        self.key_data = [0] * 16
        self.keys = [None] * KEYS
        self.ap_mld_address = [0] * 3
        self.station_data = [0] * 8
        self.stations = [None] * STATIONS
        self.station_status = 0
        self.counters = [0] * COUNTER_COUNT
        self.sessions = {}
        self.fragments = {}
        self.held_chunks = 0
        self.beats = []
        self.packet = []

    # Register ring

    def ring_write(self, address, data):
        data &= 0xFFFF
        if address == REG_CONTROL:
            self.control = data & 1
        elif address == REG_TIMEOUT:
            self.timeout = data
        elif REG_AP_MLD_ADDRESS <= address < REG_AP_MLD_ADDRESS + 3:
            self.ap_mld_address[address - REG_AP_MLD_ADDRESS] = data
        elif REG_KEY_DATA <= address < REG_KEY_DATA + 16:
            self.key_data[address - REG_KEY_DATA] = data
        elif address == REG_KEY_COMMAND:
            if data & 0x8000:
                index = data & 0x3F
                if data & 0x4000:
                    self.keys[index] = None
                else:
                    self.keys[index] = b"".join(word.to_bytes(2, "little")
                                                for word in self.key_data)
        elif REG_STATION_DATA <= address < REG_STATION_DATA + 4:
            self.station_data[address - REG_STATION_DATA] = data
        elif REG_STATION_DATA_HIGH <= address < REG_STATION_DATA_HIGH + 4:
            self.station_data[4 + address - REG_STATION_DATA_HIGH] = data
        elif address == REG_STATION_COMMAND:
            self._station_command(data)
        elif not self._readable(address):
            raise ModelError(f"write to unknown register {address:#06x}")

    def _staged_station(self):
        words = [0, 0]
        for index, data in enumerate(self.station_data):
            words[index // 4] |= data << (16 * (index % 4))
        return Station(*words)

    def _station_command(self, data):
        operation = data >> 14
        index = data & (STATIONS - 1)
        entry = self._staged_station()
        base = self._bucket(entry.address) * 4
        if operation == 1:
            for way in range(4):
                if self.stations[base + way] is None:
                    self.stations[base + way] = entry
                    self.station_status = base + way
                    return
            self._refuse(base)
        elif operation == 2:
            self.stations[index] = None
        elif operation == 3:
            if base != index & ~3:
                self._refuse(base)
                return
            self.stations[index] = entry
            self.station_status = index

    # A refused rewrite reports way 0 of the staged address's bucket, as a
    # refused add does. The rekey case leaves bits [5:0] unchecked there.
    def _refuse(self, base):
        self.station_status = 0x200 | base
        self._count(COUNTER_REFUSED)

    @staticmethod
    def _readable(address):
        return (address < REG_AP_MLD_ADDRESS + 3 or address == REG_KEY_STATUS
                or address == REG_STATION_STATUS
                or REG_COUNTERS <= address < REG_COUNTERS + COUNTER_COUNT)

    def ring_read(self, address):
        if address in (REG_KEY_COMMAND, REG_STATION_COMMAND):
            return 0
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.control
        if address == REG_TIMEOUT:
            return self.timeout
        if address == REG_FREE_CHUNKS:
            return CHUNKS - self.held_chunks
        if REG_AP_MLD_ADDRESS <= address < REG_AP_MLD_ADDRESS + 3:
            return self.ap_mld_address[address - REG_AP_MLD_ADDRESS]
        if REG_KEY_DATA <= address < REG_KEY_DATA + 16:
            return self.key_data[address - REG_KEY_DATA]
        if address == REG_KEY_STATUS:
            return 0
        if REG_STATION_DATA <= address < REG_STATION_DATA + 4:
            return self.station_data[address - REG_STATION_DATA]
        if REG_STATION_DATA_HIGH <= address < REG_STATION_DATA_HIGH + 4:
            return self.station_data[4 + address - REG_STATION_DATA_HIGH]
        if address == REG_STATION_STATUS:
            return self.station_status
        if REG_COUNTERS <= address < REG_COUNTERS + COUNTER_COUNT:
            return self.counters[address - REG_COUNTERS]
        raise ModelError(f"read of unknown register {address:#06x}")

    def _count(self, index):
        self.counters[index] = (self.counters[index] + 1) & 0xFFFF

    # Parser and cipher

    @staticmethod
    def _bucket(address):
        value = 0
        for byte in address:
            value ^= byte
        return value & (STATIONS // 4 - 1)

    def _lookup(self, address):
        base = self._bucket(address) * 4
        for way in range(4):
            entry = self.stations[base + way]
            if entry is not None and entry.address == address:
                return base + way, entry
        return None

    @property
    def _ap_mld(self):
        return b"".join(word.to_bytes(2, "little") for word in self.ap_mld_address)

    def parse(self, descriptor, data, fcs_error):
        length = descriptor & 0x3FFF
        length_error = len(data) != length
        mpdu = (bytes(data) + bytes(length))[:length]
        fields = mpdu + bytes(40)

        fc0 = fields[0]
        fc1 = fields[1]
        frame_type = (fc0 >> 2) & 3
        subtype = fc0 >> 4
        to_ds = fc1 & 1
        from_ds = (fc1 >> 1) & 1
        protected = (fc1 >> 6) & 1 and frame_type == 2
        a1 = fields[4:10]
        a2 = fields[10:16]
        sequence = fields[22] | (fields[23] << 8)
        has_a4 = to_ds and from_ds
        header_len = 30 if has_a4 else 24
        qos = frame_type == 2 and bool(subtype & 8)
        qos_control = 0
        if qos:
            qos_control = fields[header_len] | (fields[header_len + 1] << 8)
            header_len += 2
            if fc1 & 0x80:
                header_len += 4

        group = a1[0] & 1
        if to_ds and not from_ds:
            address, direction = a2, 0
        elif from_ds and not to_ds:
            address, direction = a1, 1
        else:
            address, direction = a2, 0
        if group:
            address = a2
        hit = self._lookup(address)
        entry = hit[1] if hit is not None else None

        # A control frame has no sequence control. Its sn is 0, and it is
        # never a fragment.
        control = frame_type == 1
        if control:
            sequence = 0
        frame = Frame(status=CLEAR, sn=sequence >> 4, fn=sequence & 0xF,
                      tid=qos_control & 0xF if qos else 0, qos=int(qos),
                      group=group, more_frag=0 if control else (fc1 >> 2) & 1,
                      amsdu=(qos_control >> 7) & 1 if qos else 0,
                      direction=direction, protected=int(bool(protected)))
        if hit is not None:
            frame.station_valid = 1
            frame.station = hit[0]
            frame.key_generation = 0 if group else entry.key_generation

        # Key and suite: pairwise, or the group key that the key ID selects
        security = fields[header_len:header_len + 8]
        if protected:
            frame.pn = int.from_bytes(bytes(security[0:2]) + bytes(security[4:8]), "little")
        suite = suites.NONE
        key = None
        if entry is not None and group:
            suite = entry.group_suite
            key = self.keys[(entry.group_key_base + (security[3] >> 6)) % KEYS]
        elif entry is not None:
            suite = entry.suite
            key = self.keys[entry.key_index]
        mic_len = suites.MIC_BYTES.get(suite, 0)
        overhead = header_len + (8 + mic_len if protected else 0)
        decrypt = protected and key is not None and suites.valid_suite(suite)
        frame.body_len = max(0, length - overhead if decrypt else
                             length - header_len - (8 if protected else 0))
        frame.chunks = chunk_count(frame.body_len)

        # Status, in precedence order
        if (min(length, len(data)) < overhead
                or (protected and not (security[3] >> 5) & 1)):
            frame.status = FORMAT_ERROR
        elif length_error:
            frame.status = LENGTH_ERROR
        elif fcs_error:
            frame.status = FCS_ERROR
        elif not protected:
            frame.status = CLEAR
            frame.body = mpdu[header_len:]
        elif not decrypt:
            # Passed on still encrypted, without the MIC where the suite is known
            frame.status = NO_STATION if hit is None else NO_KEY
            frame.body = mpdu[header_len + 8:]
            if hit is not None and suites.valid_suite(suite):
                frame.body = mpdu[header_len + 8:max(header_len + 8, length - mic_len)]
        else:
            header = bytearray(mpdu[:header_len])
            transmitter = a2
            if not group and to_ds != from_ds and entry.multi_link:
                header[4:22] = self._mld_addresses(to_ds, a1, a2, fields[16:22],
                                                   entry.mld_address)
                transmitter = bytes(header[10:16])
            aad = suites.mask_aad(bytes(header), qos, has_a4)
            priority = frame.tid if qos else 0
            nonce = suites.nonce(suite, priority, transmitter, frame.pn)
            plain = suites.open_(suite, key, nonce, aad, mpdu[header_len + 8:])
            if plain is None:
                frame.status = MIC_FAIL
            else:
                frame.status = DECRYPTED
                frame.body = plain
        return frame

    def _mld_addresses(self, uplink, a1, a2, a3, station_mld):
        """AAD addresses 1 to 3 of a frame between two MLDs; address 2 is also the nonce's."""
        ap_mld = self._ap_mld
        if uplink:
            return ap_mld + station_mld + (ap_mld if a3 == a1 else a3)
        return station_mld + ap_mld + (ap_mld if a3 == a2 else a3)

    # One MPDU, from the descriptor to its output packets

    def mpdu(self, descriptor, data, fcs_error=False):
        frame = self.parse(descriptor, data, fcs_error)
        self._make_room(frame.chunks)
        self._count(COUNTER_STORED)
        if frame.status in (NO_STATION, NO_KEY):
            self._emit(Release(frame))
            return frame
        if frame.status not in (DECRYPTED, CLEAR):
            self._emit(Release(frame, discard=True))
            return frame
        subject = (frame.qos and not frame.group and frame.station_valid
                   and self.control & 1)
        key = (frame.station, frame.direction, frame.tid)
        if frame.more_frag or frame.fn:
            frame = self._fragment(frame, key, subject)
            if frame is None:
                return None
        self._arrive(frame, key, subject)
        return frame

    def _make_room(self, chunks):
        # Partial MSDUs go oldest first, and a session with held frames is
        # force-released up to its first gap. The order between the two, and
        # between sessions, is the tracker's sweep order, which the model
        # does not know, so a case may have only one of them in the way.
        while chunks > CHUNKS - self.held_chunks:
            holding = [session for session in self.sessions.values() if session.held]
            if len(holding) + bool(self.fragments) > 1:
                raise ModelError("forced release in an order the model does not know")
            if self.fragments:
                self._drop_partial(next(iter(self.fragments)))
            elif holding:
                self._force(holding[0])
            else:
                raise ModelError("frame larger than the frame buffer")

    def _force(self, session):
        session.head = min(session.held, key=lambda sn: (sn - session.head) % SN_MODULO)
        while session.head in session.held:
            self._release(session, session.held.pop(session.head), forced=1)
            session.head = (session.head + 1) % SN_MODULO

    def _drop_partial(self, key):
        chain = self.fragments.pop(key)
        self.held_chunks -= sum(part.chunks for part in chain)
        self._emit(Release(replace(chain[0], status=FRAGMENT_ERROR, reassembled=1), discard=True))

    @staticmethod
    def _repeats(frame, last):
        return (frame.sn == last.sn and frame.fn == last.fn and frame.status == last.status
                and (frame.status != DECRYPTED or frame.pn == last.pn))

    def _fragment(self, frame, key, subject):
        chain = self.fragments.get(key)
        last = chain[-1] if chain else None
        if last is not None and self._repeats(frame, last):
            self._emit(Release(replace(frame, status=DUPLICATE), discard=True))
            return None
        if frame.fn == 0:
            if chain is not None:
                self._drop_partial(key)
            elif len(self.fragments) >= PARTIALS:
                self._drop_partial(next(iter(self.fragments)))
            self.fragments[key] = [frame]
            self.held_chunks += frame.chunks
            return None
        if (last is None or frame.fn != last.fn + 1 or frame.sn != last.sn
                or frame.status != chain[0].status
                or (frame.protected and frame.pn != last.pn + 1)):
            if chain is not None:
                self._drop_partial(key)
            self._emit(Release(replace(frame, status=FRAGMENT_ERROR), discard=True))
            return None
        chain.append(frame)
        self.held_chunks += frame.chunks
        if frame.more_frag:
            return None
        del self.fragments[key]
        self.held_chunks -= sum(part.chunks for part in chain)
        body = b"".join(part.body for part in chain)
        return replace(chain[0], body=body, body_len=len(body), more_frag=0,
                       fn=0, pn=frame.pn, reassembled=1,
                       chunks=sum(part.chunks for part in chain))

    # Reorder tracker

    def _arrive(self, frame, key, subject):
        if not subject:
            self._emit(Release(frame))
            return
        session = self.sessions.get(key)
        if session is None:
            if len(self.sessions) >= SESSIONS:
                self._emit(Release(frame, unordered=1))
                return
            session = Session(head=frame.sn)
            self.sessions[key] = session
        session.latest_generation = frame.key_generation
        delta = (frame.sn - session.head) % SN_MODULO
        if delta >= SN_MODULO // 2:
            self._emit(Release(replace(frame, status=OLD), discard=True, reordered=1))
            return
        if delta < WINDOW:
            if frame.sn in session.held:
                self._emit(Release(replace(frame, status=DUPLICATE), discard=True,
                                   reordered=1))
                return
            self._hold(session, frame)
        else:
            # Beyond the window: the new frame becomes the window's last position.
            skipped = min(delta - WINDOW + 1, WINDOW)
            for offset in range(skipped):
                sn = (session.head + offset) % SN_MODULO
                if sn in session.held:
                    self._release(session, session.held.pop(sn))
            session.head = (frame.sn - WINDOW + 1) % SN_MODULO
            self._hold(session, frame)
        while session.head in session.held:
            self._release(session, session.held.pop(session.head))
            session.head = (session.head + 1) % SN_MODULO

    def _hold(self, session, frame):
        # A frame at its window head is released at once and takes no place
        if (frame.sn != session.head
                and sum(len(other.held) for other in self.sessions.values()) >= HELD_PLACES):
            raise ModelError("every place for a held frame taken: forced release")
        session.held[frame.sn] = frame
        self.held_chunks += frame.chunks

    def _release(self, session, frame, forced=0):
        self.held_chunks -= frame.chunks
        if frame.status == DECRYPTED:
            # Another generation than the last PN's restarts the check if
            # it is the latest arrival's, and is a replay if it is not.
            if session.last_pn is not None and (
                    frame.pn <= session.last_pn
                    if frame.key_generation == session.key_generation
                    else frame.key_generation != session.latest_generation):
                self._emit(Release(replace(frame, status=REPLAY), discard=True, reordered=1,
                                   forced=forced))
                return
            session.last_pn = frame.pn
            session.key_generation = frame.key_generation
        self._emit(Release(frame, reordered=1, forced=forced))

    # Reassembler and output

    def _emit(self, release):
        frame = release.frame
        flags = dict(reordered=release.reordered, unordered=release.unordered,
                     forced=release.forced, flushed=release.flushed,
                     reassembled=frame.reassembled)
        if release.discard:
            self._packet(status_word(frame, frame.status, 0, amsdu=frame.amsdu, **flags), b"")
            return
        if not frame.amsdu or frame.status not in (DECRYPTED, CLEAR):
            self._packet(status_word(frame, frame.status, len(frame.body),
                                     amsdu=frame.amsdu, **flags), frame.body)
            return
        body = frame.body
        offset = 0
        subframe = 0
        while offset < len(body):
            if offset + 14 > len(body):
                length = None
            else:
                length = int.from_bytes(body[offset + 12:offset + 14], "big")
            if length is None or offset + 14 + length > len(body):
                self._packet(status_word(frame, FORMAT_ERROR, 0, amsdu=1,
                                         subframe=subframe, **flags), b"")
                return
            data = body[offset:offset + 14 + length]
            self._packet(status_word(frame, frame.status, len(data), amsdu=1,
                                     subframe=subframe, **flags), data)
            offset += 14 + length
            offset += -offset % 4
            subframe += 1

    def _packet(self, word, data):
        status = (word >> 14) & 0xF
        self._count(COUNTER_STATUS + status)
        self._count(COUNTER_OUT)
        for bit, counter in ((19, COUNTER_FORCED), (20, COUNTER_UNORDERED),
                             (21, COUNTER_FLUSHED)):
            if (word >> bit) & 1:
                self._count(counter)
        beats = [hexio.OutputBeat(word, 0xFF, len(data) == 0, True)]
        for start in range(0, len(data), 8):
            piece = data[start:start + 8]
            beats.append(hexio.OutputBeat(int.from_bytes(piece, "little"),
                                          (1 << len(piece)) - 1,
                                          start + 8 >= len(data), False))
        self.beats.extend(beats)
        self.packet.append((word, len(beats)))

    # Stimulus file

    def run(self, entries):
        """Runs a stimulus list and returns the expected output beats."""
        words = []
        for entry in entries:
            if entry.command == hexio.RING_WRITE:
                self.ring_write(entry.address, entry.data)
            elif entry.command == hexio.RING_READ:
                value = self.ring_read(entry.address)
                if entry.compare and (value ^ entry.data) & ~entry.ignore & 0xFFFF:
                    raise ModelError(f"ring read {entry.address:#06x}: stimulus expects "
                                     f"{entry.data:#06x}, model gives {value:#06x}")
            elif entry.command == hexio.INPUT_BEAT:
                words.append(entry)
                if entry.last:
                    descriptor = words[0].data
                    data = b""
                    for beat in words[1:]:
                        count = bin(beat.keep).count("1")
                        data += beat.data.to_bytes(4, "little")[:count]
                    self.mpdu(descriptor, data, bool(entry.user))
                    words = []
            elif entry.command == hexio.END:
                break
        if words:
            raise ModelError("stimulus ends inside a packet")
        return self.beats


def main(argv):
    if len(argv) != 2:
        print("usage: python3 -m model.rra_model NAME.stim.hex > NAME.expect.hex", file=sys.stderr)
        return 2
    model = Rra()
    beats = model.run(hexio.read_stimulus(argv[1]))
    sys.stdout.write(hexio.format_expect(beats, f"model output for {argv[1]}"))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
