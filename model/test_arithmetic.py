# Lane arithmetic tests

import itertools

import numpy as np
import pytest

import tone_model as tm

BCC_CASES = [(ru, modulation, iss) for ru in range(4) for modulation in range(5) for iss in range(4)]
LDPC_CASES = [(ru, modulation) for ru in range(8) for modulation in range(7)]

# Steps per RU and level magnitudes from the specification
STEPS_PER_RU = {0: 12, 1: 24, 2: 54, 3: 117, 4: 240, 5: 500, 6: 1000, 7: 2000}
MAGNITUDES = {
    1: [724],
    2: [324, 971],
    3: [158, 474, 790, 1106],
    4: [79, 236, 393, 550, 707, 864, 1021, 1178],
    5: [39, 118, 196, 274, 353, 431, 510, 588, 667, 745, 823, 902, 980, 1059, 1137, 1216],
    6: [20, 59, 98, 137, 176, 216, 255, 294, 333, 372, 412, 451, 490, 529, 568, 608,
        647, 686, 725, 764, 804, 843, 882, 921, 960, 1000, 1039, 1078, 1117, 1156, 1195, 1235],
}
BCC_WINDOW_LIMIT = 184
LDPC_WINDOW_LIMIT = 192


def check_inverse(forward, inverse, size):
    images = [forward(index) for index in range(size)]
    assert sorted(images) == list(range(size)), "forward map is not a permutation"
    for index, image in enumerate(images):
        assert inverse(image) == index, f"inverse({image}) = {inverse(image)}, expected {index}"


def window_span(plan, coding, modulation, offset, limit):
    # Place each read's window as the lanes do and check that every wanted bit is in it.
    address = tm.read_windows(plan, coding, modulation) + offset * tm.WORD_BITS
    low = address.min(axis=1)
    span = address.max(axis=1) - low + 1
    worst = int(span.max())
    assert worst <= limit, f"span {worst} over {limit} at offset {offset}"
    first_word = (low // tm.WORD_BITS)[:, None]
    words = address // tm.WORD_BITS
    assert (words < first_word + 4).all(), "bit outside the four-word window"
    bank = words % 4
    row = (first_word + (bank - first_word) % 4) // 4
    assert (row == words // 4).all(), "bank reads the wrong row"
    return worst


# Forward and inverse identities

@pytest.mark.parametrize("ru", range(8))
def test_ldpc_tone_mapper_inverse(ru):
    size = tm.RU_DATA_TONES[ru] // tm.RU_SUBBLOCKS[ru]
    check_inverse(lambda point: tm.ldpc_tone(ru, point), lambda tone: tm.ldpc_point(ru, tone), size)


@pytest.mark.parametrize("ru,modulation,iss", BCC_CASES)
def test_bcc_permutations_inverse(ru, modulation, iss):
    shape = tm.bcc_shape(ru, modulation, iss)
    size = shape.coded_bits
    check_inverse(lambda k: tm.bcc_first(shape, k), lambda i: tm.bcc_first_inverse(shape, i), size)
    check_inverse(lambda i: tm.bcc_second(shape, i), lambda j: tm.bcc_second_inverse(shape, j), size)
    check_inverse(lambda j: tm.bcc_rotate(shape, j), lambda r: tm.bcc_rotate_inverse(shape, r), size)
    check_inverse(lambda k: tm.bcc_interleave(shape, k), lambda r: tm.bcc_source(shape, r), size)


def test_bcc_rotation_index():
    # Compare with the standard's rotation for up to four streams, iss counted from 1.
    for iss in range(1, 5):
        assert tm.BCC_ROTATION_INDEX[iss - 1] == (2 * (iss - 1)) % 3 + 3 * ((iss - 1) // 3)


@pytest.mark.parametrize("nss,modulation", list(itertools.product(range(1, 9), range(7))))
def test_stream_parser_inverse(nss, modulation):
    length = tm.stream_bits(2, modulation)
    bits = np.arange(nss * length)
    streams = tm.stream_parse(bits, nss, modulation)
    s = tm.parser_group(modulation)
    assert list(streams[nss - 1, :s]) == list(range((nss - 1) * s, nss * s))
    assert (tm.stream_deparse(streams, modulation) == bits).all()


@pytest.mark.parametrize("subblocks,modulation", list(itertools.product((2, 4), range(7))))
def test_segment_parser_inverse(subblocks, modulation):
    length = 980 * tm.bits_per_tone(modulation)
    bits = np.arange(subblocks * length)
    parts = tm.segment_parse(bits, subblocks, modulation)
    for subblock in range(subblocks):
        address = tm.segment_address(np.arange(length), subblock, subblocks, modulation)
        assert (bits[address] == parts[subblock]).all()
    assert (tm.segment_deparse(parts, modulation) == bits).all()


# Constellation

@pytest.mark.parametrize("modulation", range(1, 7))
def test_qam_magnitudes(modulation):
    half = tm.bits_per_tone(modulation) // 2
    levels = tm.axis_table(half)
    assert sorted(int(level) for level in levels if level > 0) == MAGNITUDES[modulation]
    assert sorted(int(-level) for level in levels if level < 0) == MAGNITUDES[modulation]


@pytest.mark.parametrize("modulation", range(1, 7))
def test_qam_gray_neighbours(modulation):
    half = tm.bits_per_tone(modulation) // 2
    levels = tm.axis_table(half)
    by_level = sorted(range(1 << half), key=lambda code: int(levels[code]))
    assert int(levels[0]) < 0 and by_level[0] == 0
    for lower, upper in zip(by_level, by_level[1:]):
        assert bin(lower ^ upper).count("1") == 1


def test_qam_points():
    assert tm.qam_map([0], 0) == (-1024, 0)
    assert tm.qam_map([1], 0) == (1024, 0)
    assert tm.qam_map([1, 0], 1) == (724, -724)
    assert tm.qam_map([0, 0, 1, 0], 2) == (-971, 971)
    assert tm.qam_map([1, 1, 0, 1], 2) == (324, -324)
    bits = np.array([[int(bit) for bit in f"{code:012b}"] for code in range(4096)])
    i_level, q_level = tm.qam_map_array(bits, 6)
    for code in (0, 1, 777, 4095):
        assert (int(i_level[code]), int(q_level[code])) == tm.qam_map(bits[code], 6)


# Step order

@pytest.mark.parametrize("ru", range(8))
def test_steps_per_ru(ru):
    for modulation in range(7):
        assert tm.ldpc_plan(ru, modulation).steps == STEPS_PER_RU[ru]
    if ru <= 3:
        for modulation, iss in itertools.product(range(5), range(4)):
            assert tm.bcc_plan(ru, modulation, iss).steps == STEPS_PER_RU[ru]
    idle = tm.lane_entries(tm.Job(active=0, ru=ru), np.zeros(64, dtype=np.uint8))
    assert len(idle) == STEPS_PER_RU[ru]
    assert set(idle) == {((0, 0, 0, 0), (0, 0, 0, 0))}


def plan_covers(plan, ru, modulation):
    tones = plan.tone[plan.valid]
    assert sorted(tones.tolist()) == list(range(tm.RU_DATA_TONES[ru]))
    address = plan.address[plan.valid]
    assert sorted(address.ravel().tolist()) == list(range(tm.stream_bits(ru, modulation)))
    assert plan.valid[:, 0].all()


@pytest.mark.parametrize("ru,modulation", LDPC_CASES)
def test_ldpc_plan_covers_every_tone_and_bit(ru, modulation):
    plan = tm.ldpc_plan(ru, modulation)
    plan_covers(plan, ru, modulation)
    dtm = tm.RU_DTM[ru]
    paired = plan.valid[:, 1]
    assert (plan.tone[paired, 1] - plan.tone[paired, 0] == dtm).all()
    blocks = tm.ldpc_blocks(ru)
    assert (~paired).sum() == (tm.RU_SUBBLOCKS[ru] * dtm if blocks % 2 else 0)


@pytest.mark.parametrize("ru,modulation,iss", BCC_CASES)
def test_bcc_plan_covers_every_tone_and_bit(ru, modulation, iss):
    plan = tm.bcc_plan(ru, modulation, iss)
    plan_covers(plan, ru, modulation)


def test_lane_steps_reads_words():
    job = tm.Job(active=1, ru=0, coding=tm.LDPC, modulation=1, offset=3, tone_base=100)
    words = [0xFFFFFFFFFFFFFFFF] * 3 + [0b1100 | 0b10 << 22]
    entries = tm.lane_steps(job, words)
    assert len(entries) == 12
    assert entries[0] == ((1, -724, -724, 100), (1, 724, 724, 101))
    assert entries[5] == ((1, -724, -724, 110), (1, -724, 724, 111))
    assert entries[11] == ((1, -724, -724, 122), (1, -724, -724, 123))


# Window fit

def test_bcc_window_fit():
    worst = (0, None)
    for ru, modulation, iss in BCC_CASES:
        plan = tm.bcc_plan(ru, modulation, iss)
        for offset in range(64):
            span = window_span(plan, tm.BCC, modulation, offset, BCC_WINDOW_LIMIT)
            worst = max(worst, (span, (tm.RU_NAMES[ru], tm.MODULATION_NAMES[modulation], iss)))
    print(f"BCC worst span {worst[0]} bits (limit {BCC_WINDOW_LIMIT}) at RU{worst[1][0]} "
          f"{worst[1][1]} iss {worst[1][2]}")


def test_ldpc_window_fit():
    worst = (0, None)
    for ru, modulation in LDPC_CASES:
        plan = tm.ldpc_plan(ru, modulation)
        for offset in range(64):
            span = window_span(plan, tm.LDPC, modulation, offset, LDPC_WINDOW_LIMIT)
            worst = max(worst, (span, (tm.RU_NAMES[ru], tm.MODULATION_NAMES[modulation])))
    print(f"LDPC worst span {worst[0]} bits (limit {LDPC_WINDOW_LIMIT}) at RU{worst[1][0]} {worst[1][1]}")


# Checks that must fail on a wrong input

def test_inverse_check_fails_on_broken_inverse():
    shape = tm.bcc_shape(3, 4, 1)

    def broken(j):
        return tm.bcc_second_inverse(shape, j) ^ (1 if j == 100 else 0)

    with pytest.raises(AssertionError, match="inverse"):
        check_inverse(lambda i: tm.bcc_second(shape, i), broken, shape.coded_bits)


def test_window_check_fails_on_whole_tone_windows():
    # Reading a whole 256-QAM RU242 tone pair in one window needs 184 bits, more than a group's limit.
    plan = tm.bcc_plan(3, 4, 0)
    with pytest.raises(AssertionError, match="span"):
        window_span(plan, tm.LDPC, 4, 0, 160)
