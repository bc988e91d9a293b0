# Bit-to-tone reference model

from dataclasses import dataclass, field
from functools import lru_cache
import math

import numpy as np

# RU sizes by code
RU_NAMES = ("26", "52", "106", "242", "484", "996", "2x996", "4x996")
RU_DATA_TONES = (24, 48, 102, 234, 468, 980, 1960, 3920)
RU_DTM = (1, 3, 6, 9, 12, 20, 20, 20)
RU_SUBBLOCKS = (1, 1, 1, 1, 1, 1, 2, 4)
RU_STEPS = (12, 24, 54, 117, 240, 500, 1000, 2000)

# BCC interleaver by RU code (rows are in units of N_BPSCS)
BCC_COLUMNS = (8, 16, 17, 26)
BCC_ROW_FACTOR = (3, 3, 6, 9)
BCC_ROTATION = (2, 11, 29, 58)
BCC_ROTATION_INDEX = (0, 2, 1, 3)
BCC_GROUP_BITS = 4

# Modulations by code
MODULATION_NAMES = ("BPSK", "QPSK", "16-QAM", "64-QAM", "256-QAM", "1024-QAM", "4096-QAM")
BITS_PER_TONE = (1, 2, 4, 6, 8, 10, 12)
QAM_NORM = {2: 2, 4: 10, 6: 42, 8: 170, 10: 682, 12: 2730}
BPSK_LEVEL = 1024

LDPC = 0
BCC = 1

RADIO_NAMES = ("A", "B", "C")
RADIO_STREAMS = (8, 4, 4)
RADIO_SLOTS = (2, 1, 1)
BUFFER_WORDS = 1024
WORD_BITS = 64


def bits_per_tone(modulation):
    return BITS_PER_TONE[modulation]


def parser_group(modulation):
    return max(1, BITS_PER_TONE[modulation] // 2)


def bcc_allowed(ru, modulation, nss):
    return ru <= 3 and modulation <= 4 and nss <= 4


def stream_bits(ru, modulation):
    return RU_DATA_TONES[ru] * BITS_PER_TONE[modulation]


def stream_words(ru, modulation):
    return -(-stream_bits(ru, modulation) // WORD_BITS)


# LDPC tone mapper

def ldpc_blocks(ru):
    return RU_DATA_TONES[ru] // RU_SUBBLOCKS[ru] // RU_DTM[ru]


def ldpc_tone(ru, point):
    blocks = ldpc_blocks(ru)
    return RU_DTM[ru] * (point % blocks) + point // blocks


def ldpc_point(ru, tone):
    return (tone % RU_DTM[ru]) * ldpc_blocks(ru) + tone // RU_DTM[ru]


# BCC interleaver, the three permutations

@dataclass(frozen=True)
class BccShape:
    columns: int
    rows: int
    coded_bits: int
    group: int
    shift: int


def bcc_shape(ru, modulation, iss):
    if ru > 3:
        raise ValueError("BCC is defined for RU26 to RU242 only")
    bits = BITS_PER_TONE[modulation]
    rows = BCC_ROW_FACTOR[ru] * bits
    columns = BCC_COLUMNS[ru]
    shift = BCC_ROTATION_INDEX[iss] * BCC_ROTATION[ru] * bits
    return BccShape(columns, rows, columns * rows, parser_group(modulation), shift)


def bcc_first(shape, k):
    return shape.rows * (k % shape.columns) + k // shape.columns


def bcc_first_inverse(shape, i):
    return shape.columns * i - (shape.coded_bits - 1) * (i // shape.rows)


def bcc_second(shape, i):
    s = shape.group
    n = shape.coded_bits
    return s * (i // s) + (i + n - (shape.columns * i) // n) % s


def bcc_second_inverse(shape, j):
    s = shape.group
    return s * (j // s) + (j + (shape.columns * j) // shape.coded_bits) % s


def bcc_rotate(shape, j):
    return (j - shape.shift) % shape.coded_bits


def bcc_rotate_inverse(shape, r):
    return (r + shape.shift) % shape.coded_bits


def bcc_interleave(shape, k):
    return bcc_rotate(shape, bcc_second(shape, bcc_first(shape, k)))


def bcc_source(shape, r):
    return bcc_first_inverse(shape, bcc_second_inverse(shape, bcc_rotate_inverse(shape, r)))


# Stream parser (one encoder, groups of s bits round-robin over the streams)

def stream_parse(bits, nss, modulation):
    s = parser_group(modulation)
    bits = np.asarray(bits)
    n = np.arange(len(bits))
    group = n // s
    stream = group % nss
    position = (group // nss) * s + n % s
    length = len(bits) // nss
    out = np.zeros((nss, length), dtype=bits.dtype)
    out[stream, position] = bits
    return out


def stream_deparse(streams, modulation):
    streams = np.asarray(streams)
    nss, length = streams.shape
    s = parser_group(modulation)
    n = np.arange(nss * length)
    group = n // s
    return streams[group % nss, (group // nss) * s + n % s]


# Segment parser (groups of s bits round-robin over L subblocks)

def segment_parse(bits, subblocks, modulation):
    s = parser_group(modulation)
    bits = np.asarray(bits)
    n = np.arange(len(bits))
    group = n // s
    out = np.zeros((subblocks, len(bits) // subblocks), dtype=bits.dtype)
    out[group % subblocks, (group // subblocks) * s + n % s] = bits
    return out


def segment_address(b, subblock, subblocks, modulation):
    if subblocks == 1:
        return b
    s = parser_group(modulation)
    return ((b // s) * subblocks + subblock) * s + b % s


def segment_deparse(subblock_bits, modulation):
    subblock_bits = np.asarray(subblock_bits)
    subblocks, length = subblock_bits.shape
    out = np.zeros(subblocks * length, dtype=subblock_bits.dtype)
    b = np.arange(length)
    for j in range(subblocks):
        out[segment_address(b, j, subblocks, modulation)] = subblock_bits[j]
    return out


# Gray QAM mapping with the 12-bit scaling

def scaled_level(level, norm):
    # Round |level| * 1024 / sqrt(norm) half up in integers to avoid float ties.
    doubled = math.isqrt(4 * (abs(level) * 1024) ** 2 // norm)
    magnitude = (doubled + 1) // 2
    return magnitude if level > 0 else -magnitude


def gray_to_binary(value):
    result = value
    value >>= 1
    while value:
        result ^= value
        value >>= 1
    return result


@lru_cache(maxsize=None)
def axis_table(axis_bits):
    # Index is the axis bits read with the first bit as the most significant.
    norm = QAM_NORM[2 * axis_bits]
    top = (1 << axis_bits) - 1
    table = [scaled_level(2 * gray_to_binary(code) - top, norm) for code in range(1 << axis_bits)]
    return np.array(table, dtype=np.int64)


def qam_map(bits, modulation):
    bits = [int(bit) for bit in bits]
    if modulation == 0:
        return (BPSK_LEVEL if bits[0] else -BPSK_LEVEL), 0
    half = BITS_PER_TONE[modulation] // 2
    table = axis_table(half)
    code_i = int("".join(map(str, bits[:half])), 2)
    code_q = int("".join(map(str, bits[half:])), 2)
    return int(table[code_i]), int(table[code_q])


def qam_map_array(bits, modulation):
    bits = np.asarray(bits, dtype=np.int64)
    if modulation == 0:
        level = np.where(bits[..., 0] != 0, BPSK_LEVEL, -BPSK_LEVEL)
        return level, np.zeros_like(level)
    half = BITS_PER_TONE[modulation] // 2
    weights = 1 << np.arange(half - 1, -1, -1)
    table = axis_table(half)
    code_i = (bits[..., :half] * weights).sum(axis=-1)
    code_q = (bits[..., half:] * weights).sum(axis=-1)
    return table[code_i], table[code_q]


# Lane step plans (bit addresses relative to the start of the section)

@dataclass(frozen=True)
class StepPlan:
    valid: np.ndarray
    tone: np.ndarray
    address: np.ndarray

    @property
    def steps(self):
        return len(self.valid)


def _freeze(valid, tone, address):
    plan = StepPlan(np.array(valid, dtype=bool), np.array(tone, dtype=np.int64),
                    np.array(address, dtype=np.int64))
    for array in (plan.valid, plan.tone, plan.address):
        array.setflags(write=False)
    return plan


@lru_cache(maxsize=None)
def ldpc_plan(ru, modulation):
    bits = BITS_PER_TONE[modulation]
    subblocks = RU_SUBBLOCKS[ru]
    dtm = RU_DTM[ru]
    sub_tones = RU_DATA_TONES[ru] // subblocks
    blocks = sub_tones // dtm
    bit_index = np.arange(bits)
    valid, tone, address = [], [], []

    for j in range(subblocks):
        for pair in range(-(-blocks // 2)):
            for d in range(dtm):
                t0 = 2 * pair * dtm + d
                k0 = d * blocks + 2 * pair
                has_second = 2 * pair + 1 < blocks
                b0 = k0 * bits + bit_index
                b1 = (k0 + 1) * bits + bit_index
                a0 = segment_address(b0, j, subblocks, modulation)
                a1 = segment_address(b1, j, subblocks, modulation) if has_second else a0
                valid.append((True, has_second))
                tone.append((j * sub_tones + t0, j * sub_tones + t0 + dtm if has_second else 0))
                address.append((a0, a1))

    return _freeze(valid, tone, address)


@lru_cache(maxsize=None)
def bcc_plan(ru, modulation, iss):
    if not bcc_allowed(ru, modulation, iss + 1):
        raise ValueError(f"BCC not defined for RU code {ru}, modulation {modulation}, iss {iss}")
    bits = BITS_PER_TONE[modulation]
    shape = bcc_shape(ru, modulation, iss)
    column_tones = shape.rows // bits
    valid, tone, address = [], [], []

    for pair in range(-(-shape.columns // 2)):
        for row_tone in range(column_tones):
            p0 = 2 * pair * column_tones + row_tone
            has_second = 2 * pair + 1 < shape.columns
            p1 = p0 + column_tones
            a0 = [bcc_source(shape, p0 * bits + i) for i in range(bits)]
            a1 = [bcc_source(shape, p1 * bits + i) for i in range(bits)] if has_second else a0
            valid.append((True, has_second))
            tone.append((p0, p1 if has_second else 0))
            address.append((a0, a1))

    return _freeze(valid, tone, address)


def step_plan(ru, coding, modulation, iss=0):
    if coding == BCC:
        return bcc_plan(ru, modulation, iss)
    return ldpc_plan(ru, modulation)


def read_windows(plan, coding, modulation):
    # Return the wanted bit addresses of both lanes, one row per window read in issue order.
    # A lane without a tone repeats lane 0's addresses, and a short last BCC group repeats its
    # first bit, so neither widens a row.
    bits = BITS_PER_TONE[modulation]
    group = BCC_GROUP_BITS if coding == BCC else bits
    width = min(group, bits)
    rows = []
    for first in range(0, bits, group):
        columns = [first + index if first + index < bits else first for index in range(width)]
        rows.append(plan.address[:, :, columns].reshape(plan.steps, 2 * width))
    return np.stack(rows, axis=1).reshape(-1, 2 * width)


# Descriptor and lane entries

@dataclass
class Job:
    active: int = 0
    ru: int = 0
    coding: int = LDPC
    modulation: int = 0
    iss: int = 0
    offset: int = 0
    tone_base: int = 0
    buffer: int = 0
    last: int = 0


def words_to_bits(words):
    array = np.array([int(word) for word in words], dtype="<u8")
    return np.unpackbits(array.view(np.uint8), bitorder="little")


def bits_to_words(bits):
    bits = np.asarray(bits, dtype=np.uint8)
    packed = np.packbits(bits, bitorder="little")
    return [int(word) for word in packed.view("<u8")]


def lane_entries(job, bits):
    # Same as lane_steps, with the buffer given as a bit array (index = bit address).
    steps = RU_STEPS[job.ru]
    if not job.active:
        return [((0, 0, 0, 0), (0, 0, 0, 0))] * steps

    plan = step_plan(job.ru, job.coding, job.modulation, job.iss)
    address = plan.address + job.offset * WORD_BITS
    i_level, q_level = qam_map_array(np.asarray(bits)[address], job.modulation)
    tone = plan.tone + job.tone_base
    result = []
    for step in range(steps):
        lanes = []
        for lane in range(2):
            if plan.valid[step, lane]:
                lanes.append((1, int(i_level[step, lane]), int(q_level[step, lane]), int(tone[step, lane])))
            else:
                lanes.append((0, 0, 0, 0))
        result.append(tuple(lanes))
    return result


# lane_steps(job, words): job is a Job, words the read buffer as 64-bit ints; returns [((valid, i, q, tone), (valid, i, q, tone)), ...] per step.
def lane_steps(job, words):
    return lane_entries(job, words_to_bits(words))


# Register and table encodings

@dataclass
class User:
    coding: int
    modulation: int
    first_stream: int
    nss: int

    def encode(self):
        return self.coding | self.modulation << 1 | self.first_stream << 4 | (self.nss - 1) << 7

    @classmethod
    def decode(cls, word):
        return cls(word & 1, word >> 1 & 7, word >> 4 & 7, (word >> 7 & 7) + 1)

    def streams(self):
        return range(self.first_stream, self.first_stream + self.nss)


@dataclass
class RuEntry:
    ru: int
    tone_base: int
    user: int
    ru_start: int

    def encode(self):
        return self.ru | self.tone_base << 3 | self.user << 15 | self.ru_start << 21

    @classmethod
    def decode(cls, word):
        return cls(word & 7, word >> 3 & 0xFFF, word >> 15 & 0x3F, word >> 21 & 1)


REGISTER_CONTROL = 0x004
REGISTER_IRQ_ENABLE = 0x010
REGISTER_USER_RANGE = (0x020, 0x024, 0x028)
REGISTER_ENTRIES = (0x030, 0x034, 0x038)
RU_TABLE_BASE = (0x0400, 0x0800, 0x0C00)
USER_TABLE_BASE = 0x1000


@dataclass
class Config:
    control: int = 0
    entries: list = field(default_factory=lambda: [0, 0, 0])
    user_range: list = field(default_factory=lambda: [(0, 0), (0, 0), (0, 0)])
    ru_tables: list = field(default_factory=lambda: [[], [], []])
    users: dict = field(default_factory=dict)
    irq_enable: int = 0

    def enabled(self, radio):
        return radio < 3 and bool(self.control >> radio & 1)

    def table(self, radio):
        return self.ru_tables[radio][:self.entries[radio]]

    def ahb_writes(self):
        # Write ranges first and CONTROL last, because table writes need their radio stopped.
        writes = []
        for radio in range(3):
            base, limit = self.user_range[radio]
            writes.append((REGISTER_USER_RANGE[radio], base | limit << 8))
        for index in sorted(self.users):
            writes.append((USER_TABLE_BASE + 4 * index, self.users[index].encode()))
        for radio in range(3):
            for index, entry in enumerate(self.ru_tables[radio]):
                writes.append((RU_TABLE_BASE[radio] + 4 * index, entry.encode()))
            writes.append((REGISTER_ENTRIES[radio], self.entries[radio]))
        writes.append((REGISTER_IRQ_ENABLE, self.irq_enable))
        writes.append((REGISTER_CONTROL, self.control))
        return writes

    def owner(self, user_index):
        for radio in range(3):
            base, limit = self.user_range[radio]
            if base <= user_index <= limit:
                return radio
        return None


def entry_beats(config, entry):
    user = config.users[entry.user]
    return -(-user.nss * stream_bits(entry.ru, user.modulation) // WORD_BITS)


def symbol_beats(config, radio):
    return sum(entry_beats(config, entry) for entry in config.table(radio))


def check_config(config):
    # Raise on tables that leave the specification, since the block's output is then free.
    for radio in range(3):
        table = config.table(radio)
        if table and not table[0].ru_start:
            raise ValueError(f"radio {RADIO_NAMES[radio]}: entry 0 must start an RU")
        words = [0] * RADIO_STREAMS[radio]
        ru_first = None
        covered = set()
        for index, entry in enumerate(table):
            if entry.ru_start:
                ru_first = entry
                covered = set()
            user = config.users[entry.user]
            if config.owner(entry.user) != radio:
                raise ValueError(f"radio {RADIO_NAMES[radio]} entry {index}: user {entry.user} not in its range")
            if entry.ru != ru_first.ru:
                raise ValueError(f"radio {RADIO_NAMES[radio]} entry {index}: RU code differs within the RU")
            if user.first_stream + user.nss > RADIO_STREAMS[radio]:
                raise ValueError(f"radio {RADIO_NAMES[radio]} entry {index}: streams beyond the radio")
            if covered & set(user.streams()):
                raise ValueError(f"radio {RADIO_NAMES[radio]} entry {index}: stream used twice in one RU")
            covered |= set(user.streams())
            if user.coding == BCC and not bcc_allowed(entry.ru, user.modulation, user.nss):
                raise ValueError(f"radio {RADIO_NAMES[radio]} entry {index}: BCC outside its range")
            if entry.tone_base + RU_DATA_TONES[entry.ru] > 4096:
                raise ValueError(f"radio {RADIO_NAMES[radio]} entry {index}: tone index overflows")
            for stream in user.streams():
                words[stream] += stream_words(entry.ru, user.modulation)
        if max(words, default=0) > BUFFER_WORDS:
            raise ValueError(f"radio {RADIO_NAMES[radio]}: {max(words)} words exceed the buffer")


# Symbol-level model

@dataclass
class Beat:
    data: int
    radio: int
    last: int
    idle: int = 0


@dataclass
class Symbol:
    radio: int
    beats_expected: int
    beats_taken: int
    error: str
    stream_bits: np.ndarray
    offsets: dict

    def words(self, stream):
        return bits_to_words(self.stream_bits[stream])


@dataclass
class PrecoderBeat:
    lane_valid: int
    radio: int
    last: int
    lanes: list


@dataclass
class Result:
    symbols: list
    beats: list
    length_errors: int = 0
    dropped_symbols: int = 0


def store_symbol(config, radio, data):
    # Stream-parse each entry's bits into the stream sections of the radio's store.
    streams = np.zeros((RADIO_STREAMS[radio], BUFFER_WORDS * WORD_BITS), dtype=np.uint8)
    pointer = [0] * RADIO_STREAMS[radio]
    offsets = {}
    position = 0

    for index, entry in enumerate(config.table(radio)):
        user = config.users[entry.user]
        count = entry_beats(config, entry)
        entry_bits = words_to_bits(data[position:position + count])
        position += count
        length = stream_bits(entry.ru, user.modulation)
        parsed = stream_parse(entry_bits[:user.nss * length], user.nss, user.modulation)
        for iss, stream in enumerate(user.streams()):
            offsets[(index, stream)] = pointer[stream]
            start = pointer[stream] * WORD_BITS
            streams[stream, start:start + length] = parsed[iss]
            pointer[stream] += stream_words(entry.ru, user.modulation)

    return streams, offsets


def frame_symbols(config, beats):
    # Split the coded-bit stream into symbols with the parser's framing rules.
    symbols = []
    length_errors = 0
    dropped = 0
    index = 0

    while index < len(beats):
        radio = beats[index].radio
        start = index
        while index < len(beats) and not beats[index].last:
            index += 1
        index += 1
        received = [beat.data for beat in beats[start:index]]
        ended = index <= len(beats)

        if not config.enabled(radio):
            dropped += 1
            continue
        expected = symbol_beats(config, radio)
        if expected == 0:
            length_errors += 1
            continue

        error = ""
        if len(received) < expected:
            if not ended:
                break
            error = "short"
            received = received + [0] * (expected - len(received))
            length_errors += 1
        elif len(received) > expected:
            error = "long"
            received = received[:expected]
            length_errors += 1
        streams, offsets = store_symbol(config, radio, received)
        symbols.append(Symbol(radio, expected, min(index, len(beats)) - start, error, streams, offsets))

    return symbols, length_errors, dropped


def pass_jobs(config, symbol, slot):
    # Build one job per RU for each partition of a pass.
    table = config.table(symbol.radio)
    ru_groups = []
    for index, entry in enumerate(table):
        if entry.ru_start or not ru_groups:
            ru_groups.append([])
        ru_groups[-1].append(index)

    passes = []
    for number, group in enumerate(ru_groups):
        first = table[group[0]]
        jobs = []
        for partition in range(4):
            stream = partition + 4 * slot
            # Radios B and C take whichever buffer is free, which depends on timing and not on the output.
            job = Job(ru=first.ru, tone_base=first.tone_base, buffer=slot,
                      last=int(number == len(ru_groups) - 1))
            for index in group:
                user = config.users[table[index].user]
                if stream in user.streams():
                    job.active = 1
                    job.coding = user.coding
                    job.modulation = user.modulation
                    job.iss = stream - user.first_stream
                    job.offset = symbol.offsets[(index, stream)]
                    break
            jobs.append(job)
        passes.append(jobs)
    return passes


def run_pass(config, symbol, slot):
    beats = []
    for jobs in pass_jobs(config, symbol, slot):
        lanes_by_partition = []
        for partition, job in enumerate(jobs):
            lanes_by_partition.append(lane_entries(job, symbol.stream_bits[partition + 4 * slot]))
        for step in range(RU_STEPS[jobs[0].ru]):
            lane_valid = 0
            lanes = []
            for partition in range(4):
                for lane in range(2):
                    valid, i_level, q_level, tone = lanes_by_partition[partition][step][lane]
                    lane_valid |= valid << (2 * partition + lane)
                    stream = partition + 4 * slot if valid else 0
                    lanes.append((i_level, q_level, tone, stream))
            beats.append(PrecoderBeat(lane_valid, symbol.radio, 0, lanes))
    if beats:
        beats[-1].last = 1
    return beats


def run_symbols(config, beats):
    check_config(config)
    symbols, length_errors, dropped = frame_symbols(config, beats)
    output = []
    for symbol in symbols:
        for slot in range(RADIO_SLOTS[symbol.radio]):
            output.extend(run_pass(config, symbol, slot))
    return Result(symbols, output, length_errors, dropped)


# Vector file lines

def ahb_line(address, data):
    return f"{address:08X}{data:08X}"


def beat_line(beat):
    value = beat.data | beat.radio << 64 | beat.last << 66 | beat.idle << 72
    return f"{value:020X}"


def expect_line(beat):
    value = beat.lane_valid | beat.radio << 8 | beat.last << 10
    for lane, (i_level, q_level, tone, stream) in enumerate(beat.lanes):
        base = 16 + 40 * lane
        field_value = (i_level & 0xFFF) | (q_level & 0xFFF) << 12 | tone << 24 | stream << 36
        value |= field_value << base
    return f"{value:084X}"


AHB_END = "F" * 16
BEATS_END = "F" * 20
EXPECT_END = "F" * 84
