"""Reference model of the Cheongju-TDI time deinterleaver buffer."""

import hashlib

# Formats
MAGNITUDES = (0, 1, 2, 4, 7, 10, 16, 24)
FRAME_WORDS = {0: 4050, 1: 2025, 2: 1013, 3: 4050}
SIZE_OF_LENGTH = {4050: 0, 2025: 1, 1013: 2}
SHORT_FRAME_WORDS = 1013
SLICE_WORDS = 2048
RING_DEPTH = 64
BRANCHES = 32

# Register map
ID_VALUE = 0x54444901
REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_PORT_MAP = 0x00C
REG_MBIST_FAIL_SLICE = 0x010
REG_MBIST_FAIL_TOP = 0x014
REG_MBIST_CYCLES = 0x018
PORT_MAP_RESET = 0xFF00


def sof_drops_address(carrier):
    return 0x040 + 4 * carrier


def carrier_cfg_address(carrier):
    return 0x100 + 0x40 * (carrier >> 2) + 0x10 * (carrier & 3)


def carrier_status_address(carrier):
    return carrier_cfg_address(carrier) + 4


def slice_drops_address(slice_index):
    return 0x100 + 0x40 * slice_index + 0x3C


def compand(value):
    """6-bit two's complement value to the 4-bit code {sign, index}."""
    if not -32 <= value <= 31:
        raise ValueError(f"soft value {value} out of range")
    magnitude = abs(value)
    if magnitude == 0:
        index = 0
    elif magnitude == 1:
        index = 1
    elif magnitude <= 3:
        index = 2
    elif magnitude <= 5:
        index = 3
    elif magnitude <= 8:
        index = 4
    elif magnitude <= 12:
        index = 5
    elif magnitude <= 19:
        index = 6
    else:
        index = 7
    return (8 if value < 0 else 0) | index


def expand(code):
    magnitude = MAGNITUDES[code & 7]
    return -magnitude if code & 8 else magnitude


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def pack_values(values, width=6):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


def unpack_values(word, count, width=6):
    values = []
    for i in range(count):
        field = (word >> (width * i)) & ((1 << width) - 1)
        values.append(field - (1 << width) if field >> (width - 1) else field)
    return values


def ingress_tag(carrier, sof=0, size=0, modcod=0, mark=0, reserved=0):
    return ((carrier & 15) | (sof & 1) << 4 | (size & 3) << 5 | (modcod & 0x7F) << 7
            | (mark & 1) << 14 | (reserved & 1) << 15)


def egress_tag(carrier, sof, size, modcod, eof):
    return (carrier & 15) | (sof & 1) << 4 | (size & 3) << 5 | (modcod & 0x7F) << 7 | (eof & 1) << 14


class CarrierConfig:
    """Interleaver and addressing parameters of one carrier."""

    def __init__(self, log_branches, delay, cbase, abase, enable=1):
        self.log_branches = log_branches
        self.delay = delay
        self.cbase = cbase
        self.abase = abase
        self.enable = enable

    @property
    def branches(self):
        return 1 << self.log_branches

    @property
    def spare(self):
        return 17 if self.branches == 1 else max(1, 16 // self.branches)

    @property
    def columns(self):
        return (self.branches - 1) * self.delay + 1 + self.spare

    @property
    def region_words(self):
        return self.columns * self.branches

    @property
    def delay_words(self):
        """Words between a word's transmitter time and its read index."""
        return (self.branches - 1) * self.delay * self.branches

    def register(self):
        return ((self.enable & 1) | (self.log_branches & 7) << 1 | (self.delay & 31) << 4
                | (self.cbase & 63) << 10 | (self.abase & 2047) << 16)

    @classmethod
    def from_register(cls, value):
        return cls((value >> 1) & 7, (value >> 4) & 31, (value >> 10) & 63, (value >> 16) & 2047, value & 1)

    def __repr__(self):
        return (f"CarrierConfig(L={self.log_branches}, D={self.delay}, cbase={self.cbase}, "
                f"abase={self.abase}, enable={self.enable})")


def register_readback(value):
    """CARRIER_CFG as read back: the stored fields only."""
    return value & ((1 << 0) | (7 << 1) | (31 << 4) | (63 << 10) | (2047 << 16))


def config_refused(config, enabled_others, branch_contexts=BRANCHES):
    """Reason why an enable of config is refused, or None. enabled_others are the slice's other enabled carriers."""
    if not config.enable:
        return None
    if config.log_branches > 5:
        return "L above 5"
    if config.delay == 0 or config.delay > 16:
        return "D out of range"
    if config.cbase + config.branches > branch_contexts:
        return "contexts beyond BRANCHES"
    if config.abase + config.region_words > SLICE_WORDS:
        return "region beyond the slice"
    for other in enabled_others:
        if config.cbase < other.cbase + other.branches and other.cbase < config.cbase + config.branches:
            return "contexts overlap"
        if config.abase < other.abase + other.region_words and other.abase < config.abase + config.region_words:
            return "regions overlap"
    return None


def write_column(config, word_time):
    """Logical (unwrapped) column and row of the receiver's word word_time."""
    branches = config.branches
    row = word_time % branches
    column = word_time // branches + (branches - 1 - bit_reverse(row, config.log_branches)) * config.delay
    return column, row


def slice_address(config, logical_index):
    """Slice word address, bank and line of a logical read index, with the bank rotation of the specification."""
    branches = config.branches
    column = (logical_index // branches) % config.columns
    row = logical_index % branches
    address = config.abase + column * branches + row
    return address, address % 8, address // 8


class EgressEntry:
    """One expected egress beat of a carrier."""

    __slots__ = ("carrier", "codes", "data", "tag", "epoch", "phase", "optional", "latency_end", "index",
                 "column_beat")

    def __init__(self, carrier, codes, tag, epoch, phase, index, column_beat):
        self.carrier = carrier
        self.codes = pack_values(codes, 4)
        self.data = pack_values([expand(code) for code in codes])
        self.tag = tag
        self.epoch = epoch
        self.phase = phase
        self.index = index
        self.column_beat = column_beat
        self.optional = False
        self.latency_end = False


class AmbiguousScenario(Exception):
    """The stimulus leaves an outcome to the timing of the design."""


class CarrierReceiver:
    """Receive side of one carrier: alignment, writes, column completion, descriptors and claims."""

    def __init__(self, carrier):
        self.carrier = carrier
        self.config = None
        self.enabled = False
        self.marks = 0
        self.drops = 0
        self.sof_drops = 0
        self.epoch = 0
        self.entries = []
        self._fresh()

    # Epoch state
    def _fresh(self):
        self.aligned = False
        self.first_half = None
        self.word_time = 0
        self.written = {}
        self.ring = []
        self.head = None
        self.head_changed = None
        self.frame = None

    def _restart(self):
        self.epoch += 1
        self.sof_drops = 0
        self._fresh()

    def reset(self):
        self._restart()
        self.config = None
        self.enabled = False
        self.marks = 0
        self.drops = 0

    def configure(self, config):
        self._restart()
        self.config = config if config.enable else None
        self.enabled = bool(config.enable)
        if config.enable:
            self.marks = 0
            self.drops = 0

    def status(self):
        return (1 if self.aligned else 0) | min(self.marks, 0xFF) << 8 | min(self.drops, 0xFFFF) << 16

    # Beats
    def beat(self, data, tag, phase, beat_number):
        """One ingress beat of this carrier; phase and beat_number label the columns that it completes."""
        if not self.enabled:
            raise RuntimeError("beat to a disabled carrier reached its receiver")
        mark = (tag >> 14) & 1
        if not self.aligned:
            if not mark:
                self.drops += 1
                return
            self.aligned = True
            self.first_half = (data, tag)
            return
        if self.first_half is None:
            if mark and self.word_time % self.config.branches != 0:
                self._misplaced(data, tag)
                return
            self.first_half = (data, tag)
            return
        if mark:
            self._misplaced(data, tag)
            return
        first_data, first_tag = self.first_half
        self.first_half = None
        self._word(first_data, first_tag, data, phase, beat_number)

    def _misplaced(self, data, tag):
        self.marks += 1
        self._restart()
        self.aligned = True
        self.first_half = (data, tag)

    def _word(self, first_data, first_tag, second_data, phase, beat_number):
        config = self.config
        word_time = self.word_time
        self.word_time += 1
        codes = [compand(v) for v in unpack_values(first_data, 8) + unpack_values(second_data, 8)]

        if (first_tag >> 4) & 1:
            size = (first_tag >> 5) & 3
            modcod = (first_tag >> 7) & 0x7F
            self._push(word_time + config.delay_words, FRAME_WORDS[size], modcod)

        column, row = write_column(config, word_time)
        self.written[column * config.branches + row] = codes

        if row == config.branches - 1:
            self._complete(word_time // config.branches, phase, beat_number)

    def _push(self, start, length, modcod):
        guard = (self.config.spare + 2) * self.config.branches + 8
        if len(self.ring) >= RING_DEPTH - 1 and self.head_changed is not None \
                and self.word_time - self.head_changed < guard:
            raise AmbiguousScenario(f"carrier {self.carrier}: ring at its limit next to a head change")
        if len(self.ring) >= RING_DEPTH:
            self.sof_drops += 1
            return
        self.ring.append((start, length, modcod))
        self._load_head()

    def _load_head(self):
        if self.head is None and self.ring:
            self.head = self.ring.pop(0)
            self.head_changed = self.word_time

    def _complete(self, column, phase, beat_number):
        branches = self.config.branches
        for index in range(column * branches, column * branches + branches):
            self._claim(index, phase, beat_number)

    def _claim(self, index, phase, beat_number):
        if self.head is not None and self.head[0] < index:
            raise RuntimeError(f"carrier {self.carrier}: descriptor start {self.head[0]} passed by read index {index}")
        if self.head is not None and self.head[0] == index:
            start, length, modcod = self.head
            self.head = None
            self.head_changed = self.word_time
            self._load_head()
            self.frame = {"remaining": length, "size": SIZE_OF_LENGTH[length], "modcod": modcod}
            self._emit(index, 1, phase, beat_number)
        elif self.frame is not None:
            self._emit(index, 0, phase, beat_number)

    def _emit(self, index, sof, phase, beat_number):
        frame = self.frame
        frame["remaining"] -= 1
        eof = 1 if frame["remaining"] == 0 else 0
        codes = self.written.get(index)
        if codes is None:
            raise RuntimeError(f"carrier {self.carrier}: claimed word {index} was never written")
        tag = egress_tag(self.carrier, sof, frame["size"], frame["modcod"], eof)
        self.entries.append(EgressEntry(self.carrier, codes, tag, self.epoch, phase, index, beat_number))
        if eof:
            self.frame = None


class SliceReceiver:
    """The four carriers of one slice and its SLICE_DROPS counter."""

    def __init__(self, slice_index):
        self.slice_index = slice_index
        self.carriers = [CarrierReceiver(4 * slice_index + c) for c in range(4)]
        self.slice_drops = 0
        self.beats = 0

    def beat(self, data, tag, phase):
        self.beats += 1
        carrier = tag & 15
        if carrier >> 2 != self.slice_index or not self.carriers[carrier & 3].enabled:
            self.slice_drops += 1
            return
        self.carriers[carrier & 3].beat(data, tag, phase, self.beats - 1)

    def reset(self):
        self.slice_drops = 0
        for receiver in self.carriers:
            receiver.reset()

    def enabled_configs(self, excluding):
        return [r.config for c, r in enumerate(self.carriers) if r.enabled and c != excluding]


class Transmitter:
    """Transmitter side of one carrier: frame data, padding, convolutional interleaver and tags.

    Word u enters branch u mod B at time u and leaves bitrev(j)*D columns later. Frames are
    (t0, size, modcod, sof) with t0 in transmitter word time; a frame's words follow t0 until the
    next frame or its length.
    """

    def __init__(self, carrier, log_branches, delay, seed, frames=(), junk_tags=True):
        self.carrier = carrier
        self.log_branches = log_branches
        self.branches = 1 << log_branches
        self.delay = delay
        self.seed = seed
        self.frames = sorted(frames)
        self.junk_tags = junk_tags
        self.time = 0
        self.half = 0

    def _random_bytes(self, key, count):
        digest = hashlib.blake2b(f"{self.seed}:{self.carrier}:{key}".encode(), digest_size=32).digest()
        return digest[:count]

    def word_values(self, word):
        """16 soft values of transmitter word word (any integer, negative words are earlier traffic)."""
        raw = self._random_bytes(word, 16)
        values = [(b & 63) - 32 for b in raw]
        frame = None
        for t0, size, modcod, _sof in self.frames:
            if t0 <= word:
                frame = (t0, size)
        if frame is not None and frame[1] == 2 and word == frame[0] + SHORT_FRAME_WORDS - 1:
            values[8:] = [0] * 8
        return values

    def sof_at(self, time):
        for t0, size, modcod, sof in self.frames:
            if t0 == time and sof:
                return size, modcod
        return None

    def beats_at(self, time):
        """The two beats (data, tag) that leave the interleaver at time time."""
        row = time % self.branches
        word = time - bit_reverse(row, self.log_branches) * self.delay * self.branches
        values = self.word_values(word)
        junk = self._random_bytes(f"tag{time}", 2)
        sof = self.sof_at(time)
        first_tag = ingress_tag(self.carrier, 1 if sof else 0, sof[0] if sof else junk[0] & 3,
                                sof[1] if sof else junk[1] & 0x7F, 1 if row == 0 else 0, junk[0] >> 7)
        if self.junk_tags:
            second_tag = ingress_tag(self.carrier, junk[0] >> 2, junk[0] >> 3, junk[1], 0, junk[1] >> 7)
        else:
            second_tag = ingress_tag(self.carrier)
        return [(pack_values(values[:8]), first_tag), (pack_values(values[8:]), second_tag)]

    def start_at(self, time, half=0):
        self.time = time
        self.half = half

    def next_beat(self):
        beat = self.beats_at(self.time)[self.half]
        self.half ^= 1
        if self.half == 0:
            self.time += 1
        return beat
