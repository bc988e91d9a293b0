#!/usr/bin/env python3
# Compare logged store writes with the model's buffer words

import argparse
import collections
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Check the store writes of a smoke run.")
    parser.add_argument("folder", type=pathlib.Path)
    arguments = parser.parse_args()

    # Read the model's words of each symbol
    expected = collections.defaultdict(dict)
    radios = {}
    for line in (arguments.folder / "store.txt").read_text().split("\n"):
        if line:
            number, radio, stream, address, data = line.split()
            expected[int(number)][(int(stream), int(address))] = int(data, 16)
            radios[int(number)] = int(radio)

    # Walk the writes in order and give each to the oldest symbol that still wants it
    # A radio B or C symbol lies in one half of a buffer, so its words are matched within the half.
    writes = [line.split() for line in (arguments.folder / "store.log").read_text().split("\n") if line]
    print(f"store writes logged: {len(writes)}")
    pending = {number: dict(words) for number, words in expected.items()}
    halves = collections.defaultdict(set)
    failures = 0
    for cycle, partition, slot, address, data in writes:
        partition, slot, address, data = int(partition), int(slot), int(address), int(data, 16)
        placed = False
        for number in sorted(pending):
            if radios[number] == 0:
                key = (partition + 4 * slot, address)
            else:
                key = (partition, address % 512)
            if key in pending[number]:
                if pending[number][key] == data:
                    del pending[number][key]
                    if radios[number] != 0:
                        halves[number].add((slot, address // 512))
                    placed = True
                    break
        if not placed:
            failures += 1
            if failures <= 10:
                print(f"unexpected write at cycle {cycle}: partition {partition} buffer {slot} "
                      f"address {address} data {data:016x}")
    missing = sum(len(words) for words in pending.values())
    for number, words in pending.items():
        for (stream, address), data in list(words.items())[:5]:
            print(f"missing word: symbol {number} stream {stream} address {address} data {data:016x}")
    for number, used in sorted(halves.items()):
        if len(used) != 1:
            failures += 1
            print(f"symbol {number} of radio {radios[number]} spread over halves {sorted(used)}")
    print("halves of the radio B and C symbols: " +
          " ".join(f"{number}:{slot}.{half}" for number, used in sorted(halves.items()) for slot, half in used))
    if failures or missing:
        print(f"STORE FAIL {failures} unexpected writes, {missing} words missing")
        return 1
    print(f"STORE PASS {len(writes)} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
