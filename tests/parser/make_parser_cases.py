#!/usr/bin/env python3
# Stream parser bench vectors

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import tone_model as model  # noqa: E402

RANGES = ((0, 39), (40, 51), (52, 63))
WORD_LIMIT = (1024, 512, 512)


class Writer:
    """Collects the command and expectation lines of one run."""

    def __init__(self):
        self.commands = []
        self.expected = []
        self.length_errors = 0
        self.dropped = 0
        self.symbols = 0
        self.phases = set()

    def configure(self, config, pressure):
        self.commands.append(f"W {self.symbols}")
        self.commands.append(f"G {pressure[0]} {pressure[1]} {pressure[2]}")
        for index, user in sorted(config.users.items()):
            self.commands.append(f"U {index} {user.encode():08X}")
        for radio in range(3):
            for index, entry in enumerate(config.ru_tables[radio]):
                self.commands.append(f"T {radio} {index} {entry.encode():08X}")
        entries = " ".join(str(count) for count in config.entries)
        self.commands.append(f"E {config.control} {entries}")

    def beats(self, beats, gap_percent, rng):
        for beat in beats:
            if beat.drop_mark:
                self.commands.append(f"D {beat.drop_mark}")
            gap = rng.randrange(1, 4) if rng.randrange(100) < gap_percent else 0
            self.commands.append(f"B {beat.radio} {beat.last} {gap} {beat.data:016X}")

    def expect(self, config, beats):
        # Apply the framing rules of the model and list every word that a mapped symbol writes
        symbols, length_errors, dropped = model.frame_symbols(config, beats)
        self.length_errors += length_errors
        self.dropped += dropped
        for symbol in symbols:
            words = []
            table = config.table(symbol.radio)
            for (index, stream), offset in sorted(symbol.offsets.items()):
                user = config.users[table[index].user]
                count = model.stream_words(table[index].ru, user.modulation)
                stream_words = symbol.words(stream)
                for word in range(offset, offset + count):
                    words.append((stream, word, stream_words[word]))
            self.expected.append(f"S {symbol.radio} {len(words)}")
            self.expected.extend(f"X {stream} {word} {data:016X}" for stream, word, data in words)
            self.symbols += 1
            self.note_phases(config, symbol.radio)

    def note_phases(self, config, radio):
        for entry in config.table(radio):
            user = config.users[entry.user]
            group = 1 if user.nss == 1 else model.parser_group(user.modulation)
            round_bits = group * user.nss
            for beat in range(model.entry_beats(config, entry)):
                self.phases.add((group, user.nss, 64 * beat % round_bits))

    def reset(self, cycles):
        self.commands.append(f"R {cycles}")


def make_config(rng, radio_users, control):
    # radio_users holds, per radio, a list of (RU code, User)
    config = model.Config(control=control, user_range=list(RANGES))
    for radio, users in enumerate(radio_users):
        table = []
        for number, (ru, user) in enumerate(users):
            index = RANGES[radio][0] + number
            config.users[index] = user
            table.append(model.RuEntry(ru=ru, tone_base=rng.randrange(0, 4096 - model.RU_DATA_TONES[ru]),
                                       user=index, ru_start=1))
        config.ru_tables[radio] = table
        config.entries[radio] = len(table)
    for index in range(64):
        config.users.setdefault(index, model.User(0, 0, 0, 1))
    model.check_config(config)
    return config


def symbol_beats(rng, config, radio, kind="plain"):
    # Build the beats of one symbol; "short" ends early and "long" sends extra beats
    count = model.symbol_beats(config, radio) if config.enabled(radio) else 0
    count = count or rng.randrange(1, 40)
    if kind == "short":
        count = rng.randrange(1, count) if count > 1 else 1
    elif kind == "long":
        count += rng.randrange(1, 6)
    beats = [model.Beat(rng.getrandbits(64), radio, 0) for _ in range(count)]
    beats[-1].last = 1
    for beat in beats:
        beat.drop_mark = 0
    return beats


def mark_dropped(beats):
    # Ask the bench to see a dropped symbol taken at one beat a cycle
    beats[0].drop_mark = len(beats)
    return beats


def fits(users, radio, ru, user):
    words = [0] * 8
    for entry_ru, entry_user in users + [(ru, user)]:
        for stream in entry_user.streams():
            words[stream] += model.stream_words(entry_ru, entry_user.modulation)
    return max(words) <= WORD_LIMIT[radio] and len(users) < RANGES[radio][1] - RANGES[radio][0] + 1


def sweep(writer, rng):
    # Give every modulation, stream count and first stream its own radio A entry
    combinations = [(modulation, count, first) for modulation in range(7) for count in range(1, 9)
                    for first in range(0, 9 - count)]
    rng.shuffle(combinations)
    users = []
    for modulation, count, first in combinations:
        user = model.User(0, modulation, first, count)
        ru = rng.choice((3, 3, 3, 4, 2, 0))
        if not fits(users, 0, ru, user):
            sweep_symbol(writer, rng, users)
            users = []
        users.append((ru, user))
    sweep_symbol(writer, rng, users)


def sweep_symbol(writer, rng, users):
    config = make_config(rng, [users, [], []], 1)
    pressure = (rng.choice((0, 20)), rng.choice((0, 30)), rng.choice((0, 30)))
    writer.configure(config, pressure)
    beats = symbol_beats(rng, config, 0)
    writer.beats(beats, pressure[0], rng)
    writer.expect(config, beats)


def random_users(rng, radio):
    users = []
    for _ in range(rng.randrange(1, 9)):
        streams = 8 if radio == 0 else 4
        count = rng.randrange(1, streams + 1)
        user = model.User(0, rng.randrange(7), rng.randrange(0, streams - count + 1), count)
        ru = rng.choice((0, 1, 2, 3, 4, 5) if radio else (0, 1, 2, 3, 4, 5, 6, 7))
        if fits(users, radio, ru, user):
            users.append((ru, user))
    return users


def single_streams(writer, rng):
    # Give every RU size and modulation a single-stream entry, whose last beat can fill a whole word
    users = []
    for ru in range(8):
        for modulation in range(7):
            user = model.User(0, modulation, rng.randrange(8), 1)
            if not fits(users, 0, ru, user):
                sweep_symbol(writer, rng, users)
                users = []
            users.append((ru, user))
    sweep_symbol(writer, rng, users)


def word_ends(writer, rng):
    # Complete a word in the last beat of an entry, so that the flush must write the carry
    users = [(0, model.User(0, 3, 0, 2)), (0, model.User(0, 3, 2, 3)), (1, model.User(0, 3, 5, 2)),
             (0, model.User(0, 3, 3, 3)), (1, model.User(0, 3, 0, 3))]
    sweep_symbol(writer, rng, users)


def back_to_back(writer, rng):
    # Write a radio B symbol and, with no gap, a radio C symbol into the other half of the same buffer
    config = make_config(rng, [[], [(3, model.User(0, 4, 0, 4)), (0, model.User(0, 3, 1, 2))],
                               [(3, model.User(0, 5, 0, 3))]], 6)
    writer.configure(config, (0, 0, 0))
    for kind in ("plain", "short", "long"):
        beats = symbol_beats(rng, config, 1, kind) + symbol_beats(rng, config, 2)
        writer.commands.append("H 0")
        writer.commands.append("H 1")
        writer.beats(beats, 0, rng)
        writer.expect(config, beats)
        beats = symbol_beats(rng, config, 1, "short") + mark_dropped(symbol_beats(rng, config, 0))
        beats += symbol_beats(rng, config, 2)
        writer.beats(beats, 0, rng)
        writer.expect(config, beats)


def mixed(writer, rng, symbols):
    # Interleave symbols of all three radios, with framing errors, drops and reserved codes
    config = make_config(rng, [random_users(rng, radio) for radio in range(3)], 7)
    pressure = (rng.choice((0, 10, 40)), rng.choice((0, 20, 60)), rng.choice((0, 20, 60)))
    writer.configure(config, pressure)
    beats = []
    for _ in range(symbols):
        radio = rng.choice((0, 1, 2, 1, 2, 3))
        kind = rng.choice(("plain", "plain", "plain", "short", "long"))
        beats.extend(symbol_beats(rng, config, radio, kind))
    writer.beats(beats, pressure[0], rng)
    writer.expect(config, beats)


def disabled(writer, rng):
    # Drop the symbols of a disabled radio and count a radio with no entries
    users = [random_users(rng, radio) for radio in range(3)]
    users[2] = []
    config = make_config(rng, users, 0b101)
    writer.configure(config, (0, 0, 0))
    beats = (mark_dropped(symbol_beats(rng, config, 1)) + symbol_beats(rng, config, 2)
             + symbol_beats(rng, config, 0) + mark_dropped(symbol_beats(rng, config, 3)))
    writer.beats(beats, 0, rng)
    writer.expect(config, beats)


def interrupted(writer, rng):
    # Reset the parser in the middle of a symbol, then send whole symbols again
    config = make_config(rng, [random_users(rng, radio) for radio in range(3)], 7)
    writer.configure(config, (rng.choice((0, 30)), 0, 0))
    radio = rng.randrange(3)
    beats = symbol_beats(rng, config, radio)
    cut = rng.randrange(0, len(beats))
    writer.commands.append("I")
    writer.beats(beats[:cut], 0, rng)
    writer.reset(rng.randrange(0, 40))
    after = symbol_beats(rng, config, rng.randrange(3)) + symbol_beats(rng, config, rng.randrange(3))
    writer.beats(after, 10, rng)
    writer.expect(config, after)


def main():
    parser = argparse.ArgumentParser(description="Write the stream parser bench vectors.")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    writer = Writer()

    sweep(writer, rng)
    single_streams(writer, rng)
    word_ends(writer, rng)
    back_to_back(writer, rng)
    for _ in range(6):
        mixed(writer, rng, 8)
    disabled(writer, rng)
    for _ in range(6):
        interrupted(writer, rng)
    writer.commands.append(f"W {writer.symbols}")

    # Hold the sweep to every phase that a beat of an entry can start at
    reachable = {(group, count, 64 * beat % (group * count)) for group in range(1, 7) for count in range(2, 9)
                 for beat in range(group * count)}
    reachable |= {(1, 1, 0)}
    missing = reachable - writer.phases
    if missing:
        sys.exit(f"phases not covered: {sorted(missing)[:10]}")

    arguments.folder.mkdir(parents=True, exist_ok=True)
    (arguments.folder / "commands.txt").write_text("\n".join(writer.commands) + "\nEND\n")
    (arguments.folder / "expected.txt").write_text(
        "\n".join(writer.expected) + f"\nC {writer.length_errors} {writer.dropped}\nEND\n")
    print(f"parser cases: {writer.symbols} mapped symbols, {len(writer.commands)} commands, "
          f"{writer.length_errors} length errors, {writer.dropped} dropped, {len(reachable)} phases covered")


if __name__ == "__main__":
    main()
