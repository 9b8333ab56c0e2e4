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
STATIONS = 128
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
REG_KEY_DATA = 0x0010
REG_KEY_COMMAND = 0x0020
REG_KEY_STATUS = 0x0021
REG_STATION_DATA = 0x0030
REG_STATION_COMMAND = 0x0034
REG_STATION_STATUS = 0x0035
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
    last_pn: int = 0
    held: dict = field(default_factory=dict)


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
        self.station_data = [0] * 4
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
        elif address == REG_STATION_COMMAND:
            self._station_command(data)
        elif not self._readable(address):
            raise ModelError(f"write to unknown register {address:#06x}")

    def _station_command(self, data):
        operation = data >> 14
        if operation == 1:
            entry = 0
            for index, word in enumerate(self.station_data):
                entry |= word << (16 * index)
            address = (entry & ((1 << 48) - 1)).to_bytes(6, "little")
            base = self._bucket(address) * 4
            for way in range(4):
                if self.stations[base + way] is None:
                    self.stations[base + way] = entry
                    self.station_status = base + way
                    return
            self.station_status = 0x200 | base
            self._count(COUNTER_REFUSED)
        elif operation == 2:
            self.stations[data & 0x7F] = None

    @staticmethod
    def _readable(address):
        return (address <= REG_FREE_CHUNKS or address == REG_KEY_STATUS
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
        if REG_KEY_DATA <= address < REG_KEY_DATA + 16:
            return self.key_data[address - REG_KEY_DATA]
        if address == REG_KEY_STATUS:
            return 0
        if REG_STATION_DATA <= address < REG_STATION_DATA + 4:
            return self.station_data[address - REG_STATION_DATA]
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
        return value & 0x1F

    def _lookup(self, address):
        base = self._bucket(address) * 4
        for way in range(4):
            entry = self.stations[base + way]
            if entry is not None and (entry & ((1 << 48) - 1)).to_bytes(6, "little") == address:
                return base + way, (entry >> 48) & 0x3F, (entry >> 54) & 0x7
        return None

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

        if to_ds and not from_ds:
            address, direction = a2, 0
        elif from_ds and not to_ds:
            address, direction = a1, 1
        else:
            address, direction = a2, 0
        hit = self._lookup(address)

        frame = Frame(status=CLEAR, sn=sequence >> 4, fn=sequence & 0xF,
                      tid=qos_control & 0xF if qos else 0, qos=int(qos),
                      group=a1[0] & 1, more_frag=(fc1 >> 2) & 1,
                      amsdu=(qos_control >> 7) & 1 if qos else 0,
                      direction=direction, protected=int(bool(protected)))
        if hit is not None:
            frame.station_valid = 1
            frame.station = hit[0]

        # Security header and body length
        security = fields[header_len:header_len + 8]
        if protected:
            frame.pn = int.from_bytes(bytes(security[0:2]) + bytes(security[4:8]), "little")
        suite = hit[2] if hit is not None else suites.NONE
        mic_len = suites.MIC_BYTES.get(suite, 0)
        overhead = header_len + (8 + mic_len if protected else 0)
        key = self.keys[hit[1]] if hit is not None else None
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
            aad = suites.mask_aad(mpdu[:header_len], qos, has_a4)
            priority = frame.tid if qos else 0
            nonce = suites.nonce(suite, priority, a2, frame.pn)
            plain = suites.open_(suite, key, nonce, aad, mpdu[header_len + 8:])
            if plain is None:
                frame.status = MIC_FAIL
            else:
                frame.status = DECRYPTED
                frame.body = plain
        return frame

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
        # Partial MSDUs go oldest first. Forced releases of held frames follow
        # the tracker's sweep order, which the model does not know.
        while chunks > CHUNKS - self.held_chunks and self.fragments:
            if any(session.held for session in self.sessions.values()):
                raise ModelError("frame buffer full with frames held: forced release")
            self._drop_partial(next(iter(self.fragments)))
        if chunks > CHUNKS - self.held_chunks:
            raise ModelError("frame larger than the frame buffer")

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
        if sum(len(other.held) for other in self.sessions.values()) >= HELD_PLACES:
            raise ModelError("every place for a held frame taken: forced release")
        session.held[frame.sn] = frame
        self.held_chunks += frame.chunks

    def _release(self, session, frame):
        self.held_chunks -= frame.chunks
        if frame.status == DECRYPTED:
            if frame.pn <= session.last_pn:
                self._emit(Release(replace(frame, status=REPLAY), discard=True, reordered=1))
                return
            session.last_pn = frame.pn
        self._emit(Release(frame, reordered=1))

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
                if entry.compare and value != entry.data:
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
