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
    writes = [line.split() for line in (arguments.folder / "store.log").read_text().split("\n") if line]
    print(f"store writes logged: {len(writes)}")
    pending = {number: dict(words) for number, words in expected.items()}
    failures = 0
    for cycle, partition, slot, address, data in writes:
        partition, slot, address, data = int(partition), int(slot), int(address), int(data, 16)
        placed = False
        for number in sorted(pending):
            stream = partition + 4 * slot if radios[number] == 0 else partition
            key = (stream, address)
            if key in pending[number]:
                if pending[number][key] == data:
                    del pending[number][key]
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
    if failures or missing:
        print(f"STORE FAIL {failures} unexpected writes, {missing} words missing")
        return 1
    print(f"STORE PASS {len(writes)} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
