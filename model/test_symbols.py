# Symbol model and vector file tests

import pathlib
import random

import pytest

import make_overrun_cases
import make_vectors
import tone_model as tm

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# Transmit chain written forward, bit by bit, as the encoder side sees it

def transmit_entry(config, entry, entry_bits):
    user = config.users[entry.user]
    bits = tm.bits_per_tone(user.modulation)
    s = tm.parser_group(user.modulation)
    length = tm.stream_bits(entry.ru, user.modulation)
    streams = [[0] * length for _ in range(user.nss)]
    for n in range(user.nss * length):
        group = n // s
        streams[group % user.nss][(group // user.nss) * s + n % s] = int(entry_bits[n])

    points = {}
    for iss, stream in enumerate(user.streams()):
        if user.coding == tm.BCC:
            shape = tm.bcc_shape(entry.ru, user.modulation, iss)
            out = [0] * length
            for k in range(length):
                out[tm.bcc_interleave(shape, k)] = streams[iss][k]
            for tone in range(tm.RU_DATA_TONES[entry.ru]):
                points[(stream, entry.tone_base + tone)] = tm.qam_map(out[tone * bits:(tone + 1) * bits],
                                                                       user.modulation)
            continue
        subblocks = tm.RU_SUBBLOCKS[entry.ru]
        sub_length = length // subblocks
        sub_tones = tm.RU_DATA_TONES[entry.ru] // subblocks
        parts = [[0] * sub_length for _ in range(subblocks)]
        for m in range(length):
            group = m // s
            parts[group % subblocks][(group // subblocks) * s + m % s] = streams[iss][m]
        for j in range(subblocks):
            for point in range(sub_tones):
                tone = entry.tone_base + j * sub_tones + tm.ldpc_tone(entry.ru, point)
                points[(stream, tone)] = tm.qam_map(parts[j][point * bits:(point + 1) * bits],
                                                    user.modulation)
    return points


def transmit_symbol(config, radio, data):
    points = {}
    position = 0
    for entry in config.table(radio):
        count = tm.entry_beats(config, entry)
        entry_bits = tm.words_to_bits(data[position:position + count])
        position += count
        points.update(transmit_entry(config, entry, entry_bits))
    return points


def received_points(beats):
    # Collect the points of one symbol's passes by stream and tone, rejecting repeats.
    points = {}
    for beat in beats:
        for lane, (i_level, q_level, tone, stream) in enumerate(beat.lanes):
            if beat.lane_valid >> lane & 1:
                assert (stream, tone) not in points, f"stream {stream} tone {tone} sent twice"
                points[(stream, tone)] = (i_level, q_level)
            else:
                assert (i_level, q_level, tone, stream) == (0, 0, 0, 0)
    return points


def split_passes(beats):
    passes, current = [], []
    for beat in beats:
        current.append(beat)
        if beat.last:
            passes.append(current)
            current = []
    assert not current, "beats after the last pass"
    return passes


@pytest.mark.parametrize("name", ["ldpc_sizes", "bcc_sizes", "mimo", "random1", "backpressure", "tables",
                                  "stop", "restart"])
def test_model_matches_forward_chain(name):
    case = make_vectors.BUILDERS[name]()
    result = tm.run_symbols(case.config, case.beats)
    passes = split_passes(result.beats)

    start = 0
    for symbol in result.symbols:
        end = start
        while not case.beats[end].last:
            end += 1
        data = [beat.data for beat in case.beats[start:end + 1]]
        start = end + 1
        count = tm.RADIO_SLOTS[symbol.radio]
        symbol_passes, passes = passes[:count], passes[count:]
        beats = [beat for one_pass in symbol_passes for beat in one_pass]
        assert {beat.radio for beat in beats} == {symbol.radio}
        expected = transmit_symbol(case.config, symbol.radio, data)
        assert received_points(beats) == expected
    print(f"{name}: {len(result.symbols)} symbols match the forward chain")


# Framing rules

def small_config():
    config = tm.Config(control=0b111, user_range=[(0, 9), (10, 19), (20, 29)])
    config.users = {0: tm.User(tm.LDPC, 2, 0, 8), 20: tm.User(tm.BCC, 1, 1, 2), 21: tm.User(tm.LDPC, 4, 0, 4)}
    config.ru_tables = [[tm.RuEntry(1, 0, 0, 1)], [], [tm.RuEntry(0, 0, 20, 1), tm.RuEntry(1, 24, 21, 1)]]
    config.entries = [1, 0, 2]
    return config


def coded(radio, count, seed, last=True):
    rng = random.Random(seed)
    return [tm.Beat(rng.getrandbits(64), radio, int(last and number == count - 1)) for number in range(count)]


def test_symbol_beats_and_passes():
    config = small_config()
    assert tm.symbol_beats(config, 0) == 24
    assert tm.symbol_beats(config, 2) == 2 + 24
    result = tm.run_symbols(config, coded(0, 24, 1) + coded(2, 26, 2))
    assert (result.length_errors, result.dropped_symbols) == (0, 0)
    passes = split_passes(result.beats)
    assert [len(one_pass) for one_pass in passes] == [24, 24, 12 + 24]
    assert [passes[0][0].radio, passes[1][0].radio, passes[2][0].radio] == [0, 0, 2]
    streams = {stream for beat in passes[1] for (_, _, _, stream) in beat.lanes}
    assert streams == {4, 5, 6, 7}
    assert passes[2][0].lane_valid == 0b00111100


def test_short_symbol_is_padded_with_zeros():
    config = small_config()
    short = tm.run_symbols(config, coded(2, 10, 3))
    beats = coded(2, 10, 3, last=False) + [tm.Beat(0, 2, 0)] * 15 + [tm.Beat(0, 2, 1)]
    padded = tm.run_symbols(config, beats)
    assert (short.length_errors, padded.length_errors) == (1, 0)
    assert short.symbols[0].error == "short"
    assert short.beats == padded.beats


def test_long_symbol_is_truncated():
    config = small_config()
    exact = coded(2, 26, 4)
    long_beats = [tm.Beat(beat.data, 2, 0) for beat in exact] + coded(1, 5, 5)
    result = tm.run_symbols(config, long_beats + coded(0, 24, 6))
    assert result.length_errors == 1
    assert result.symbols[0].error == "long"
    reference = tm.run_symbols(config, exact + coded(0, 24, 6))
    assert result.beats == reference.beats


def test_dropped_and_empty_symbols():
    config = small_config()
    config.control = 0b101
    beats = coded(1, 4, 7) + coded(3, 2, 8) + coded(0, 24, 9)
    result = tm.run_symbols(config, beats)
    assert (result.dropped_symbols, result.length_errors, len(result.symbols)) == (2, 0, 1)

    config.control = 0b111
    result = tm.run_symbols(config, beats)
    assert (result.dropped_symbols, result.length_errors, len(result.symbols)) == (1, 1, 1)
    assert len(result.beats) == 48


# Vector files

def decode_expect(line):
    value = int(line, 16)
    lanes = []
    for lane in range(8):
        field = value >> (16 + 40 * lane)
        i_level = field & 0xFFF
        q_level = field >> 12 & 0xFFF
        i_level -= (i_level & 0x800) << 1
        q_level -= (q_level & 0x800) << 1
        lanes.append((i_level, q_level, field >> 24 & 0xFFF, field >> 36 & 7))
    assert value >> 11 & 0x1F == 0
    return tm.PrecoderBeat(value & 0xFF, value >> 8 & 3, value >> 10 & 1, lanes)


def test_line_formats():
    config = small_config()
    result = tm.run_symbols(config, coded(0, 24, 10))
    for beat in result.beats:
        line = tm.expect_line(beat)
        assert len(line) == 84
        assert decode_expect(line) == beat
    beat = tm.Beat(0x0123456789ABCDEF, 2, 1, 7)
    assert tm.beat_line(beat) == "07" + "06" + "0123456789ABCDEF"
    assert tm.ahb_line(0x404, 0x200001) == "0000040400200001"


def test_generator_is_repeatable():
    first = make_vectors.BUILDERS["random1"]()
    second = make_vectors.BUILDERS["random1"]()
    assert [tm.beat_line(beat) for beat in first.beats] == [tm.beat_line(beat) for beat in second.beats]
    assert first.config.ahb_writes() == second.config.ahb_writes()


@pytest.mark.parametrize("name", list(make_vectors.BUILDERS))
def test_committed_vectors_are_current(name, tmp_path):
    folder = CASES / name
    assert folder.is_dir(), f"{folder} is missing: run model/make_vectors.py"
    make_vectors.write_case(make_vectors.BUILDERS[name](), tmp_path / name)
    for file_name in ("ahb.hex", "beats.hex", "expect.hex", "case.txt"):
        assert (folder / file_name).read_bytes() == (tmp_path / name / file_name).read_bytes(), \
            f"{name}/{file_name} differs from the generator's output"

    ahb = (folder / "ahb.hex").read_text().split()
    assert ahb[-1] == tm.AHB_END and int(ahb[-2][:8], 16) == tm.REGISTER_CONTROL
    beats = (folder / "beats.hex").read_text().split()
    assert beats[-1] == tm.BEATS_END and all(len(line) == 20 for line in beats)
    expect = (folder / "expect.hex").read_text().split()
    assert expect[-1] == tm.EXPECT_END and all(len(line) == 84 for line in expect)
    assert decode_expect(expect[-2]).last == 1



@pytest.mark.parametrize("name", list(make_overrun_cases.BUILDERS))
def test_committed_overrun_vectors_are_current(name, tmp_path):
    folder = CASES / name
    assert folder.is_dir(), f"{folder} is missing: run model/make_overrun_cases.py"
    make_overrun_cases.main([name, "--out", str(tmp_path)])
    for file_name in ("ahb.hex", "beats.hex", "expect.hex", "case.txt"):
        assert (folder / file_name).read_bytes() == (tmp_path / name / file_name).read_bytes(), \
            f"{name}/{file_name} differs from the generator's output"
    first_line = (folder / "case.txt").read_text().splitlines()[0]
    assert first_line == f"Case {name}, written by model/make_overrun_cases.py."

def test_workload_fits_buffer_and_share():
    case = make_vectors.BUILDERS["workload"]()
    tm.check_config(case.config)
    for radio in range(3):
        table = case.config.table(radio)
        starts = [entry for entry in table if entry.ru_start]
        total = sum(tm.RU_DATA_TONES[entry.ru] for entry in starts)
        coded_bcc = sum(tm.RU_DATA_TONES[entry.ru] for entry in starts
                        if case.config.users[entry.user].coding == tm.BCC)
        assert 0.2 <= coded_bcc / total <= 0.3
        for entry in table:
            user = case.config.users[entry.user]
            if user.coding == tm.BCC:
                assert entry.ru <= 3 and user.modulation == 4 and user.nss <= 4
            else:
                assert user.modulation == 6


def test_workload_runs_both_orders():
    case = make_vectors.BUILDERS["workload"]()
    orders = []
    for beat in case.beats:
        if not beat.last:
            continue
        name = tm.RADIO_NAMES[beat.radio]
        if name == "A":
            orders.append(name)
        else:
            orders[-1] += name
    for order in ("ABC", "ACB"):
        longest = run = 0
        for one in orders:
            run = run + 1 if one == order else 0
            longest = max(longest, run)
        assert longest >= 3, f"fewer than three sets in a row in the order {order}"


def test_stop_cases_differ_only_in_radio_c():
    stop = make_vectors.BUILDERS["stop"]()
    restart = make_vectors.BUILDERS["restart"]()
    assert stop.config.user_range == restart.config.user_range
    for radio in (make_vectors.RADIO_A, make_vectors.RADIO_B):
        assert stop.config.table(radio) == restart.config.table(radio)
        for entry in stop.config.table(radio):
            assert stop.config.users[entry.user] == restart.config.users[entry.user]
    assert stop.config.table(make_vectors.RADIO_C) != restart.config.table(make_vectors.RADIO_C)
