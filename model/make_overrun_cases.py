#!/usr/bin/env python3
# Vector generator for the overrun monitor's bench run

import argparse
import pathlib
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import make_vectors as mv
import tone_model as tm

HEADER = "written by model/make_overrun_cases.py"


def new_case(name, seed, description):
    case = mv.Case(name, seed, description)
    case.config.user_range = [(0, 39), (40, 55), (56, 63)]
    case.next_user = [0, 40, 56]
    return case


# Radios B and C of the sustained workload
def workload_b_and_c(case):
    ldpc, bcc = tm.LDPC, tm.BCC
    case.add_ru(mv.RADIO_B, 5, [(ldpc, 6, 0, 4)])
    case.add_ru(mv.RADIO_B, 4, [(ldpc, 6, 0, 4)])
    for _ in range(2):
        case.add_ru(mv.RADIO_B, 3, [(bcc, 4, 0, 1), (ldpc, 6, 1, 1), (ldpc, 6, 2, 1), (ldpc, 6, 3, 1)])
    case.add_ru(mv.RADIO_C, 3, [(ldpc, 6, 0, 4)])
    case.add_ru(mv.RADIO_C, 2, [(bcc, 4, 0, 4)])
    case.add_ru(mv.RADIO_C, 2, [(ldpc, 6, 0, 4)])
    case.add_ru(mv.RADIO_C, 0, [(ldpc, 6, 0, 4)])


# Eight single-stream users of one RU, BCC on streams 0 and 4 where asked
def eight_users(bcc_streams):
    users = []
    for stream in range(8):
        if stream in bcc_streams:
            users.append((tm.BCC, 4, stream, 1))
        else:
            users.append((tm.LDPC, 6, stream, 1))
    return users


# Send the sets of the sustained workload: three in each order, then A and C
def workload_sets(case):
    for order in ((mv.RADIO_A, mv.RADIO_B, mv.RADIO_C), (mv.RADIO_A, mv.RADIO_C, mv.RADIO_B)):
        for _ in range(3):
            for radio in order:
                case.add_symbol(radio)
    case.add_symbol(mv.RADIO_A)
    case.add_symbol(mv.RADIO_C)


def note_share(case):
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
        case.notes.append(f"radio {tm.RADIO_NAMES[radio]}: {len(table)} entries, {total} data tones, "
                          f"{coded_bcc} of them in RUs with a BCC user ({100 * coded_bcc / total:.0f}%), "
                          f"{tm.symbol_beats(case.config, radio)} beats a symbol")


# Radio A table of RU26 groups, each RU26 shared by eight single-stream users
def build_ru26(entries):
    groups = entries // 8
    case = new_case(f"overrun_ru26_{entries}", 20 + groups, [
        f"Radio A table of {entries} entries: {groups} RU26, each shared by eight single-stream users",
        "(multi-user MIMO below 242 tones, which the registers accept and the EHT PHY clause does",
        "not). Every fourth RU26 carries BCC at 256-QAM on streams 0 and 4, every other user is",
        "LDPC at 4096-QAM. Radios B and C and the order of the sets are those of the workload case.",
    ])
    case.add_ru(mv.RADIO_A, 0, eight_users((0, 4)))
    bcc_users = [entry.user for entry in case.config.ru_tables[mv.RADIO_A]]
    case.add_ru(mv.RADIO_A, 0, eight_users(()))
    ldpc_users = [entry.user for entry in case.config.ru_tables[mv.RADIO_A][8:]]
    for group in range(2, groups):
        case.add_shared_ru(mv.RADIO_A, 0, bcc_users if group % 4 == 0 else ldpc_users)
    workload_b_and_c(case)
    workload_sets(case)
    note_share(case)
    return case


# Every RU of every radio carries a BCC user, shared by single-stream users
def shared_ru(case, radio, ru, users, count):
    first = len(case.config.ru_tables[radio])
    case.add_ru(radio, ru, users)
    indices = [entry.user for entry in case.config.ru_tables[radio][first:]]
    for _ in range(count - 1):
        case.add_shared_ru(radio, ru, indices)


def build_bcc_share():
    case = new_case("overrun_bcc_share", 23, [
        "BCC above a quarter of the tones on every radio. Radio A carries sixteen RU242, each shared",
        "by eight single-stream users with BCC at 256-QAM on streams 0 and 4. Radio B carries eight",
        "RU242 and radio C four RU106, each shared by four single-stream users with BCC at 256-QAM",
        "on stream 0. Every other user is LDPC at 4096-QAM. The sets are sent as in the workload case.",
    ])
    four = [(tm.BCC, 4, 0, 1), (tm.LDPC, 6, 1, 1), (tm.LDPC, 6, 2, 1), (tm.LDPC, 6, 3, 1)]
    shared_ru(case, mv.RADIO_A, 3, eight_users((0, 4)), 16)
    shared_ru(case, mv.RADIO_B, 3, four, 8)
    shared_ru(case, mv.RADIO_C, 2, four, 4)
    workload_sets(case)
    note_share(case)
    return case


BUILDERS = {
    "overrun_ru26_224": lambda: build_ru26(224),
    "overrun_ru26_256": lambda: build_ru26(256),
    "overrun_bcc_share": build_bcc_share,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the overrun run's vectors into tests/cases.")
    parser.add_argument("--out", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args(argv)

    names = arguments.cases or list(BUILDERS)
    unknown = [name for name in names if name not in BUILDERS]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}; known: {', '.join(BUILDERS)}")
    for name in names:
        case = BUILDERS[name]()
        tm.check_config(case.config)
        folder = arguments.out / name
        result = mv.write_case(case, folder)

        # Name this generator in the description
        text = (folder / "case.txt").read_text()
        (folder / "case.txt").write_text(text.replace("written by model/make_vectors.py", HEADER, 1))
        print(f"{name}: {len(case.beats)} coded beats, {len(result.beats)} precoder beats, "
              f"{len(result.symbols)} symbols stored -> {folder}")


if __name__ == "__main__":
    main()
