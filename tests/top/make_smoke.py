#!/usr/bin/env python3
# Top-level smoke case

import argparse
import pathlib
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import make_vectors as mv
import tone_model as tm


def build_case():
    case = mv.Case("top_smoke", 21, [
        "A few small symbols of all three radios, chosen so that the stream parser sees every",
        "group size and one to eight streams per user.",
    ])
    ldpc, bcc = tm.LDPC, tm.BCC

    # Cover group sizes 1 to 6 and one to eight streams
    case.add_ru(mv.RADIO_C, 3, [(ldpc, 3, 1, 3)])
    case.add_ru(mv.RADIO_C, 2, [(ldpc, 2, 0, 2), (bcc, 1, 2, 2)])
    case.add_ru(mv.RADIO_C, 0, [(ldpc, 0, 0, 4)])
    case.add_ru(mv.RADIO_B, 4, [(ldpc, 5, 0, 4)])
    case.add_ru(mv.RADIO_B, 1, [(ldpc, 6, 1, 3)])
    case.add_ru(mv.RADIO_A, 3, [(ldpc, 4, 0, 8)])
    case.add_ru(mv.RADIO_A, 1, [(ldpc, 6, 0, 5), (ldpc, 1, 5, 3)])

    for radio in (mv.RADIO_C, mv.RADIO_B, mv.RADIO_A, mv.RADIO_C):
        case.add_symbol(radio)
    return case


def build_rate_case():
    case = mv.Case("top_rate", 22, [
        "Two radio A symbols of one eight-stream 4x996 user at 4096-QAM, sent back to back,",
        "to measure the stream parser's rate on its longest entry.",
    ])
    case.add_ru(mv.RADIO_A, 7, [(tm.LDPC, 6, 0, 8)])
    case.add_symbol(mv.RADIO_A)
    case.add_symbol(mv.RADIO_A)
    return case


def write_store(result, case, folder):
    # List every expected word as stream, address and data, one symbol after another
    with open(folder / "store.txt", "w") as handle:
        for number, symbol in enumerate(result.symbols):
            table = case.config.table(symbol.radio)
            for stream in range(tm.RADIO_STREAMS[symbol.radio]):
                words = 0
                for index, entry in enumerate(table):
                    user = case.config.users[entry.user]
                    if stream in user.streams():
                        words += tm.stream_words(entry.ru, user.modulation)
                values = symbol.words(stream)
                for address in range(words):
                    handle.write(f"{number} {symbol.radio} {stream} {address} {int(values[address]):016x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the top-level smoke case.")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--case", help="write a case of the vector generator instead")
    parser.add_argument("--rate", action="store_true", help="write the parser rate case instead")
    arguments = parser.parse_args()
    if arguments.case:
        case = mv.BUILDERS[arguments.case]()
    elif arguments.rate:
        case = build_rate_case()
    else:
        case = build_case()
    result = mv.write_case(case, arguments.folder)
    write_store(result, case, arguments.folder)
    print(f"smoke case: {len(case.beats)} coded beats, {len(result.beats)} precoder beats, "
          f"{len(result.symbols)} symbols -> {arguments.folder}")


if __name__ == "__main__":
    main()
