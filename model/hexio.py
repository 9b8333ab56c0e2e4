"""Test case files: 80-bit stimulus and expected-output entries, read by $readmemh."""

from dataclasses import dataclass

RING_WRITE = 1
RING_READ = 2
INPUT_BEAT = 3
IDLE = 4
DRAIN = 5
MARKER = 6
END = 15

OUTPUT_BEAT = 1


@dataclass
class Stimulus:
    command: int
    address: int = 0
    data: int = 0
    compare: bool = False
    ignore: int = 0
    keep: int = 0
    last: bool = False
    user: bool = False

    def encode(self):
        value = self.command << 76
        if self.command in (RING_WRITE, RING_READ):
            value |= (self.address & 0xFFFF) << 16 | (self.data & 0xFFFF)
            if self.command == RING_READ and self.compare:
                value |= 1 << 32 | (self.ignore & 0xFFFF) << 48
        elif self.command == INPUT_BEAT:
            value |= int(self.user) << 37 | int(self.last) << 36
            value |= (self.keep & 0xF) << 32 | (self.data & 0xFFFFFFFF)
        elif self.command in (IDLE, MARKER):
            value |= self.data & 0xFFFFFFFF
        return value

    @classmethod
    def decode(cls, value):
        command = value >> 76
        if command in (RING_WRITE, RING_READ):
            return cls(command, address=(value >> 16) & 0xFFFF, data=value & 0xFFFF,
                       compare=bool((value >> 32) & 1), ignore=(value >> 48) & 0xFFFF)
        if command == INPUT_BEAT:
            return cls(command, data=value & 0xFFFFFFFF, keep=(value >> 32) & 0xF,
                       last=bool((value >> 36) & 1), user=bool((value >> 37) & 1))
        if command in (IDLE, MARKER):
            return cls(command, data=value & 0xFFFFFFFF)
        if command in (DRAIN, END):
            return cls(command)
        raise ValueError(f"unknown stimulus command {command}")


@dataclass
class OutputBeat:
    data: int
    keep: int
    last: bool
    user: bool

    def encode(self):
        return (OUTPUT_BEAT << 76 | int(self.user) << 75 | int(self.last) << 74
                | (self.keep & 0xFF) << 66
                | (self.data & ((1 << 64) - 1)))

    @classmethod
    def decode(cls, value):
        if value >> 76 != OUTPUT_BEAT:
            raise ValueError(f"unknown expect command {value >> 76}")
        return cls(value & ((1 << 64) - 1), (value >> 66) & 0xFF,
                   bool((value >> 74) & 1), bool((value >> 75) & 1))


def entry(value):
    return f"{value:020x}"


def read_entries(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_stimulus(path):
    return [Stimulus.decode(value) for value in read_entries(path)]


def read_expect(path):
    beats = []
    for value in read_entries(path):
        if value >> 76 == END:
            break
        beats.append(OutputBeat.decode(value))
    return beats


def format_expect(beats, title):
    lines = [f"// {title}"]
    lines += [entry(beat.encode()) for beat in beats]
    lines.append(entry(END << 76))
    return "\n".join(lines) + "\n"
