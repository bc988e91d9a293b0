#!/usr/bin/env python3
# Vector generator for the file-driven bench runs

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import tone_model as tm

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
USER_RANGES = [(0, 23), (24, 43), (44, 63)]
RADIO_A, RADIO_B, RADIO_C = 0, 1, 2
RESERVED_RADIO = 3


class Case:
    def __init__(self, name, seed, description):
        self.name = name
        self.random = random.Random(seed)
        self.description = description
        self.config = tm.Config(control=0b111, user_range=list(USER_RANGES), irq_enable=1)
        self.next_user = [base for base, _ in USER_RANGES]
        self.tone_base = [0, 0, 0]
        self.beats = []
        self.notes = []

    # Add one RU with its users, each user a tuple (coding, modulation, first_stream, nss).
    def add_ru(self, radio, ru, users, tone_base=None):
        if tone_base is None:
            tone_base = self.tone_base[radio]
        self.tone_base[radio] = tone_base + tm.RU_DATA_TONES[ru]
        for number, (coding, modulation, first_stream, nss) in enumerate(users):
            index = self.next_user[radio]
            if index > self.config.user_range[radio][1]:
                raise ValueError(f"{self.name}: radio {tm.RADIO_NAMES[radio]} has no user entry left")
            self.next_user[radio] += 1
            self.config.users[index] = tm.User(coding, modulation, first_stream, nss)
            entry = tm.RuEntry(ru, tone_base, index, int(number == 0))
            self.config.ru_tables[radio].append(entry)
        self.config.entries[radio] = len(self.config.ru_tables[radio])

    # Add one RU whose entries name user entries that an earlier RU created.
    def add_shared_ru(self, radio, ru, indices, tone_base=None):
        if tone_base is None:
            tone_base = self.tone_base[radio]
        self.tone_base[radio] = tone_base + tm.RU_DATA_TONES[ru]
        for number, index in enumerate(indices):
            self.config.ru_tables[radio].append(tm.RuEntry(ru, tone_base, index, int(number == 0)))
        self.config.entries[radio] = len(self.config.ru_tables[radio])

    # Append one coded symbol of random bits, with its length changed by extra beats.
    def add_symbol(self, radio, extra=0, gaps=None, radio_noise=False):
        if radio < 3 and self.config.enabled(radio) and self.config.entries[radio]:
            count = tm.symbol_beats(self.config, radio)
        else:
            count = 3
        count = max(1, count + extra)
        for number in range(count):
            idle = gaps() if gaps else 0
            code = radio
            if radio_noise and 0 < number < count - 1:
                code = self.random.randrange(4)
            data = self.random.getrandbits(64)
            self.beats.append(tm.Beat(data, code, int(number == count - 1), idle))


# Random configuration of one radio within a tone budget
def random_radio(case, radio, tone_budget, bcc_share=0.4):
    rng = case.random
    streams = tm.RADIO_STREAMS[radio]
    sizes = {RADIO_A: range(0, 8), RADIO_B: range(0, 7), RADIO_C: range(0, 5)}[radio]
    used = 0
    base, limit = case.config.user_range[radio]

    while True:
        fitting = [ru for ru in sizes if used + tm.RU_DATA_TONES[ru] <= tone_budget]
        users_left = limit + 1 - case.next_user[radio]
        if not fitting or users_left < 1:
            break
        ru = rng.choice(fitting)
        first = rng.randrange(streams)
        total = rng.randint(1, streams - first)
        users = []
        stream = first
        while stream < first + total and len(users) < users_left:
            nss = rng.randint(1, first + total - stream)
            use_bcc = ru <= 3 and nss <= 4 and rng.random() < bcc_share
            coding = tm.BCC if use_bcc else tm.LDPC
            modulation = rng.randint(0, 4 if use_bcc else 6)
            users.append((coding, modulation, stream, nss))
            stream += nss
        case.add_ru(radio, ru, users)
        used += tm.RU_DATA_TONES[ru]
        if rng.random() < 0.1:
            break


def build_ldpc_sizes():
    case = Case("ldpc_sizes", 11, [
        "Every RU size from RU26 to 4x996 except 2x996 and every modulation, all coded LDPC.",
        "Radio A sends single-user 4x996 symbols of eight streams at 4096-QAM, so each 980-tone",
        "subblock ends in an unpaired block. RU106 and RU484 also end in an unpaired block.",
        "The 2x996 RU is in the mimo and workload cases, because every table here is full.",
    ])
    ldpc = tm.LDPC
    case.add_ru(RADIO_A, 7, [(ldpc, 6, 0, 8)])
    case.add_ru(RADIO_B, 5, [(ldpc, 5, 0, 4)])
    case.add_ru(RADIO_B, 4, [(ldpc, 4, 0, 2), (ldpc, 6, 2, 2)])
    case.add_ru(RADIO_B, 3, [(ldpc, 3, 1, 3)])
    case.add_ru(RADIO_B, 2, [(ldpc, 2, 0, 4)])
    case.add_ru(RADIO_B, 1, [(ldpc, 1, 0, 1), (ldpc, 6, 1, 3)])
    case.add_ru(RADIO_B, 0, [(ldpc, 0, 0, 4)])
    case.add_ru(RADIO_C, 3, [(ldpc, 6, 0, 4)])
    case.add_ru(RADIO_C, 2, [(ldpc, 0, 0, 2), (ldpc, 5, 2, 2)])
    case.add_ru(RADIO_C, 2, [(ldpc, 4, 3, 1)])
    case.add_ru(RADIO_C, 0, [(ldpc, 1, 0, 4)])
    for radio in (RADIO_C, RADIO_B, RADIO_A, RADIO_C):
        case.add_symbol(radio)
    return case


def build_bcc_sizes():
    case = Case("bcc_sizes", 12, [
        "Every BCC RU size (RU26 to RU242) at every BCC modulation (BPSK to 256-QAM) and, through",
        "four-stream users, every stream rotation. Radio A carries four-stream BCC RU242 users at",
        "256-QAM on both slots and a user whose streams cross from slot 0 into slot 1.",
    ])
    bcc = tm.BCC
    case.add_ru(RADIO_A, 3, [(bcc, 4, 0, 4), (bcc, 4, 4, 4)])
    case.add_ru(RADIO_A, 0, [(bcc, 1, 2, 4)])

    case.add_ru(RADIO_B, 3, [(bcc, 1, 0, 4)])
    case.add_ru(RADIO_B, 3, [(bcc, 2, 0, 2), (bcc, 2, 2, 2)])
    case.add_ru(RADIO_B, 3, [(bcc, 3, 1, 3)])
    case.add_ru(RADIO_B, 2, [(bcc, 0, 0, 4)])
    case.add_ru(RADIO_B, 2, [(bcc, 1, 0, 4)])
    case.add_ru(RADIO_B, 2, [(bcc, 3, 0, 1), (bcc, 3, 1, 3)])
    case.add_ru(RADIO_B, 2, [(bcc, 4, 0, 4)])
    case.add_ru(RADIO_B, 1, [(bcc, 0, 0, 4)])
    case.add_ru(RADIO_B, 1, [(bcc, 1, 2, 2)])
    case.add_ru(RADIO_B, 1, [(bcc, 2, 0, 4)])
    case.add_ru(RADIO_B, 1, [(bcc, 4, 0, 3)])
    case.add_ru(RADIO_B, 0, [(bcc, 0, 0, 4)])
    case.add_ru(RADIO_B, 0, [(bcc, 2, 0, 4)])
    case.add_ru(RADIO_B, 0, [(bcc, 3, 0, 2), (bcc, 3, 2, 2)])

    case.add_ru(RADIO_C, 3, [(bcc, 0, 0, 4)])
    case.add_ru(RADIO_C, 2, [(bcc, 2, 0, 4)])
    case.add_ru(RADIO_C, 1, [(bcc, 3, 1, 3)])
    case.add_ru(RADIO_C, 0, [(bcc, 4, 0, 4)])
    for radio in (RADIO_C, RADIO_B, RADIO_A):
        case.add_symbol(radio)
    return case


def build_mimo():
    case = Case("mimo", 13, [
        "Radio A carries one 4x996 RU shared by eight single-stream users (MU-MIMO) of mixed",
        "modulations. Radio B carries one 2x996 RU shared by a three-stream and a one-stream user.",
        "Radio C mixes MU-MIMO and OFDMA in one symbol, with BCC and LDPC users in the same RU",
        "and a stream left without a user in one RU.",
    ])
    ldpc, bcc = tm.LDPC, tm.BCC
    modulations = [6, 5, 4, 6, 3, 6, 2, 1]
    case.add_ru(RADIO_A, 7, [(ldpc, modulations[stream], stream, 1) for stream in range(8)])
    case.add_ru(RADIO_B, 6, [(ldpc, 6, 0, 3), (ldpc, 5, 3, 1)])
    case.add_ru(RADIO_C, 3, [(bcc, 4, 0, 2), (bcc, 4, 2, 2)])
    case.add_ru(RADIO_C, 2, [(ldpc, 5, 0, 1), (ldpc, 6, 1, 2), (bcc, 3, 3, 1)])
    case.add_ru(RADIO_C, 2, [(ldpc, 4, 2, 1)])
    case.add_ru(RADIO_C, 0, [(bcc, 2, 0, 4)])
    for radio in (RADIO_C, RADIO_A, RADIO_B, RADIO_C):
        case.add_symbol(radio)
    return case


def build_random(name, seed, gaps):
    case = Case(name, seed, [
        f"Random RU tables, users, codings and modulations of all three radios (seed {seed}),",
        "with random symbol order and random coded bits.",
    ])
    if gaps:
        case.description.append("Every beat waits a random number of idle cycles (0 to 12) before it is offered.")
    random_radio(case, RADIO_A, 560)
    random_radio(case, RADIO_B, 700)
    random_radio(case, RADIO_C, 468)

    order = [RADIO_A, RADIO_B, RADIO_B, RADIO_C, RADIO_C, RADIO_C]
    case.random.shuffle(order)
    gap = None
    if gaps:
        def gap():
            return case.random.choice((0, 0, 0, 1, 2, 5, 12))
    for radio in order:
        case.add_symbol(radio, gaps=gap)
    return case


def build_framing():
    case = Case("framing", 14, [
        "Symbols that are short or long against coded_last, a symbol of the reserved radio code 3,",
        "a symbol of radio B whose ENTRIES is 0, a radio C symbol whose later beats carry other radio",
        "codes, and two or three radio C symbols for each radio A symbol.",
    ])
    ldpc, bcc = tm.LDPC, tm.BCC
    case.add_ru(RADIO_A, 3, [(ldpc, 3, 0, 8)])
    case.add_ru(RADIO_C, 2, [(ldpc, 2, 0, 4)])
    case.add_ru(RADIO_C, 0, [(bcc, 1, 1, 2)])

    plan = [
        (RADIO_A, 0, "normal"),
        (RADIO_C, 0, "normal"),
        (RADIO_C, 0, "normal"),
        (RESERVED_RADIO, 0, "reserved radio, dropped"),
        (RADIO_B, 2, "ENTRIES = 0, dropped as a length error"),
        (RADIO_A, -10, "10 beats short, padded"),
        (RADIO_C, 5, "5 beats long, truncated"),
        (RADIO_C, 0, "normal, later beats with other radio codes"),
        (RADIO_A, 1, "1 beat long, truncated"),
        (RADIO_C, -1, "1 beat short, padded"),
        (RADIO_C, -1000, "a single beat, padded"),
        (RADIO_A, 0, "normal"),
        (RADIO_C, 0, "normal"),
    ]
    for radio, extra, note in plan:
        case.add_symbol(radio, extra=extra, radio_noise=note.startswith("normal, later"))
        name = tm.RADIO_NAMES[radio] if radio < 3 else "code 3"
        case.notes.append(f"symbol {len(case.notes)}: radio {name}, {note}")
    return case


def build_tables():
    case = Case("tables", 15, [
        "A plain configuration of all three radios, two rounds of one symbol each, so that every",
        "buffer is reused.",
    ])
    ldpc, bcc = tm.LDPC, tm.BCC
    case.config.user_range = [(0, 15), (16, 31), (32, 47)]
    case.next_user = [0, 16, 32]
    case.add_ru(RADIO_A, 3, [(bcc, 4, 0, 4), (bcc, 3, 4, 4)])
    case.add_ru(RADIO_A, 2, [(ldpc, 6, 0, 8)])
    case.add_ru(RADIO_B, 3, [(ldpc, 5, 0, 4)])
    case.add_ru(RADIO_B, 1, [(bcc, 2, 1, 2)])
    case.add_ru(RADIO_C, 2, [(bcc, 4, 0, 4)])
    case.add_ru(RADIO_C, 0, [(ldpc, 6, 0, 3)])
    for radio in (RADIO_A, RADIO_B, RADIO_C, RADIO_A, RADIO_B, RADIO_C):
        case.add_symbol(radio)
    used = {radio: [index for index, user in case.config.users.items()
                    if case.config.owner(index) == radio] for radio in range(3)}
    for radio in range(3):
        base, limit = case.config.user_range[radio]
        case.notes.append(f"radio {tm.RADIO_NAMES[radio]}: user range {base}..{limit}, "
                          f"user entries used {used[radio][0]}..{used[radio][-1]}, "
                          f"ENTRIES {case.config.entries[radio]}")
    case.notes.append("user entries 48..63 lie in no range and are not written")
    return case


def build_workload():
    case = Case("workload", 16, [
        "Sustained workload of back-to-back symbols, three sets in the order A, B, C, then three",
        "sets in the order A, C, B, then A and C. About a quarter of each radio's data tones lie in",
        "RUs that carry a BCC user at 256-QAM, and every other user is coded LDPC at 4096-QAM.",
        "Radio A's BCC RUs are RU242 shared by eight single-stream users (MU-MIMO), with BCC on",
        "streams 0 and 4, so that both of its passes pay for BCC. Radio B's are RU242 shared by",
        "four single-stream users with BCC on stream 0, and radio C's is a single-user RU106.",
        "The other RUs are as large as the BCC share allows, so the symbols are as long as it allows.",
    ])
    ldpc, bcc = tm.LDPC, tm.BCC
    case.config.user_range = [(0, 39), (40, 55), (56, 63)]
    case.next_user = [0, 40, 56]

    # Build radio A
    case.add_ru(RADIO_A, 6, [(ldpc, 6, 0, 8)])
    case.add_ru(RADIO_A, 5, [(ldpc, 6, 0, 8)])
    for _ in range(4):
        users = []
        for stream in range(8):
            if stream in (0, 4):
                users.append((bcc, 4, stream, 1))
            else:
                users.append((ldpc, 6, stream, 1))
        case.add_ru(RADIO_A, 3, users)

    # Build radio B
    case.add_ru(RADIO_B, 5, [(ldpc, 6, 0, 4)])
    case.add_ru(RADIO_B, 4, [(ldpc, 6, 0, 4)])
    for _ in range(2):
        case.add_ru(RADIO_B, 3, [(bcc, 4, 0, 1), (ldpc, 6, 1, 1), (ldpc, 6, 2, 1), (ldpc, 6, 3, 1)])

    # Build radio C
    case.add_ru(RADIO_C, 3, [(ldpc, 6, 0, 4)])
    case.add_ru(RADIO_C, 2, [(bcc, 4, 0, 4)])
    case.add_ru(RADIO_C, 2, [(ldpc, 6, 0, 4)])
    case.add_ru(RADIO_C, 0, [(ldpc, 6, 0, 4)])

    # Send the sets in both orders
    for order in ((RADIO_A, RADIO_B, RADIO_C), (RADIO_A, RADIO_C, RADIO_B)):
        for _ in range(3):
            for radio in order:
                case.add_symbol(radio)
    case.add_symbol(RADIO_A)
    case.add_symbol(RADIO_C)

    # Note the BCC share of each radio
    for radio in range(3):
        table = case.config.table(radio)
        total = 0
        coded_bcc = 0
        for index, entry in enumerate(table):
            if not entry.ru_start:
                continue
            members = [entry]
            for other in table[index + 1:]:
                if other.ru_start:
                    break
                members.append(other)
            total += tm.RU_DATA_TONES[entry.ru]
            if any(case.config.users[member.user].coding == tm.BCC for member in members):
                coded_bcc += tm.RU_DATA_TONES[entry.ru]
        case.notes.append(f"radio {tm.RADIO_NAMES[radio]}: {total} data tones, {coded_bcc} of them in RUs with "
                          f"a BCC user ({100 * coded_bcc / total:.0f}%), "
                          f"{tm.symbol_beats(case.config, radio)} beats a symbol")
    return case


def build_entries():
    case = Case("entries", 17, [
        "Radio C alone with a full RU table of 256 entries: 64 RU26 of four single-stream users",
        "each, where every RU names the same four user entries. The testbench replays the symbols",
        "with ENTRIES written above 256, which the block stores as 256.",
    ])
    ldpc, bcc = tm.LDPC, tm.BCC
    case.config.control = 1 << RADIO_C
    case.add_ru(RADIO_C, 0, [(ldpc, 0, 0, 1), (bcc, 1, 1, 1), (ldpc, 1, 2, 1), (bcc, 0, 3, 1)])
    users = [entry.user for entry in case.config.ru_tables[RADIO_C]]
    while case.config.entries[RADIO_C] < 256:
        case.add_shared_ru(RADIO_C, 0, users)
    case.add_symbol(RADIO_C)
    case.add_symbol(RADIO_C)
    return case


# Radios A and B of the stop cases
# Radio A's slot 1 pass is made long with few coded bits, through single-stream BCC users on
# stream 4, so that a radio C symbol written beside it waits long for its own pass.
def stop_radios(case):
    ldpc, bcc = tm.LDPC, tm.BCC
    case.config.user_range = [(0, 15), (16, 31), (32, 47)]
    case.next_user = [0, 16, 32]
    case.add_ru(RADIO_A, 3, [(bcc, 4, 0, 4), (bcc, 4, 4, 4)])
    case.add_ru(RADIO_A, 3, [(ldpc, 6, 0, 8)])
    case.add_ru(RADIO_A, 3, [(bcc, 4, 4, 1)])
    case.add_ru(RADIO_A, 3, [(bcc, 4, 4, 1)])
    case.add_ru(RADIO_B, 2, [(ldpc, 2, 0, 2)])
    case.add_ru(RADIO_B, 1, [(bcc, 1, 3, 1)])


def build_stop():
    case = Case("stop", 18, [
        "Radio C is stopped in mid-traffic while radios A and B stream. The testbench sends these",
        "symbols in the order A, C, B and takes radio C's tables from here before the stop and",
        "after the restart. Radio C's table has six RUs, so that its pass takes many descriptors.",
    ])
    ldpc, bcc = tm.LDPC, tm.BCC
    stop_radios(case)
    case.add_ru(RADIO_C, 2, [(bcc, 4, 0, 4)])
    case.add_ru(RADIO_C, 2, [(ldpc, 5, 0, 2), (ldpc, 5, 2, 2)])
    case.add_ru(RADIO_C, 0, [(ldpc, 6, 0, 4)])
    case.add_ru(RADIO_C, 0, [(bcc, 3, 0, 4)])
    case.add_ru(RADIO_C, 0, [(ldpc, 1, 0, 4)])
    case.add_ru(RADIO_C, 0, [(bcc, 0, 0, 4)])
    for radio in (RADIO_A, RADIO_C, RADIO_B, RADIO_C):
        case.add_symbol(radio)
    return case


def build_restart():
    case = Case("restart", 19, [
        "The tables of the stop case with radio C's RU table and user entries rewritten, as the",
        "testbench writes them while radio C is stopped and radios A and B run. Every entry that",
        "the stop case uses is changed.",
    ])
    ldpc, bcc = tm.LDPC, tm.BCC
    stop_radios(case)
    case.add_ru(RADIO_C, 3, [(ldpc, 6, 0, 4)])
    case.add_ru(RADIO_C, 1, [(bcc, 3, 1, 2)])
    case.add_ru(RADIO_C, 1, [(ldpc, 2, 0, 1), (ldpc, 4, 1, 3)])
    case.add_ru(RADIO_C, 0, [(bcc, 2, 0, 4)])
    case.add_ru(RADIO_C, 0, [(ldpc, 3, 0, 2), (ldpc, 5, 2, 2)])
    case.add_ru(RADIO_C, 0, [(bcc, 1, 0, 4)])
    for radio in (RADIO_A, RADIO_C, RADIO_B, RADIO_C):
        case.add_symbol(radio)
    return case


BUILDERS = {
    "ldpc_sizes": build_ldpc_sizes,
    "bcc_sizes": build_bcc_sizes,
    "mimo": build_mimo,
    "random1": lambda: build_random("random1", 1, gaps=False),
    "backpressure": lambda: build_random("backpressure", 2, gaps=True),
    "framing": build_framing,
    "tables": build_tables,
    "workload": build_workload,
    "entries": build_entries,
    "stop": build_stop,
    "restart": build_restart,
}


def describe_tables(config):
    lines = []
    for radio in range(3):
        state = "enabled" if config.enabled(radio) else "disabled"
        lines.append(f"radio {tm.RADIO_NAMES[radio]} ({state}), ENTRIES {config.entries[radio]}:")
        for index, entry in enumerate(config.ru_tables[radio]):
            user = config.users[entry.user]
            coding = "BCC" if user.coding == tm.BCC else "LDPC"
            start = "new RU" if entry.ru_start else "same RU"
            lines.append(f"  entry {index}: RU{tm.RU_NAMES[entry.ru]} tone_base {entry.tone_base} {start}, "
                         f"user {entry.user} {coding} {tm.MODULATION_NAMES[user.modulation]} "
                         f"streams {user.first_stream}..{user.first_stream + user.nss - 1}")
    return lines


def write_case(case, folder):
    result = tm.run_symbols(case.config, case.beats)
    folder.mkdir(parents=True, exist_ok=True)
    writes = case.config.ahb_writes()

    # Write the three vector files
    with open(folder / "ahb.hex", "w") as handle:
        for address, data in writes:
            handle.write(tm.ahb_line(address, data) + "\n")
        handle.write(tm.AHB_END + "\n")
    with open(folder / "beats.hex", "w") as handle:
        for beat in case.beats:
            handle.write(tm.beat_line(beat) + "\n")
        handle.write(tm.BEATS_END + "\n")
    with open(folder / "expect.hex", "w") as handle:
        for beat in result.beats:
            handle.write(tm.expect_line(beat) + "\n")
        handle.write(tm.EXPECT_END + "\n")

    # Describe the case
    passes = sum(beat.last for beat in result.beats)
    lines = [f"Case {case.name}, written by model/make_vectors.py.", ""]
    lines += case.description + [""]
    lines += describe_tables(case.config) + [""]
    lines += case.notes + ([""] if case.notes else [])
    lines.append(f"symbols sent {sum(beat.last for beat in case.beats)}, symbols stored {len(result.symbols)}, "
                 f"passes {passes}")
    lines.append(f"length_errors {result.length_errors}")
    lines.append(f"dropped_symbols {result.dropped_symbols}")
    lines.append(f"ahb.hex lines {len(writes)} and the terminator")
    lines.append(f"beats.hex lines {len(case.beats)} and the terminator")
    lines.append(f"expect.hex lines {len(result.beats)} and the terminator")
    (folder / "case.txt").write_text("\n".join(lines) + "\n")
    return result


def main():
    parser = argparse.ArgumentParser(description="Write the bench vectors into tests/cases.")
    parser.add_argument("--out", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()

    names = arguments.cases or list(BUILDERS)
    unknown = [name for name in names if name not in BUILDERS]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}; known: {', '.join(BUILDERS)}")
    for name in names:
        case = BUILDERS[name]()
        result = write_case(case, arguments.out / name)
        print(f"{name}: {len(case.beats)} coded beats, {len(result.beats)} precoder beats, "
              f"{len(result.symbols)} symbols stored, length_errors {result.length_errors}, "
              f"dropped_symbols {result.dropped_symbols} -> {arguments.out / name}")


if __name__ == "__main__":
    main()
