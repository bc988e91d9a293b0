#!/usr/bin/env python3
"""Compare the layouts of two builds"""

import argparse
import struct
import sys
from pathlib import Path

# GDSII record types whose payload is a modification and access date
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}

LAYOUT_FILES = [
    "tone_partition/route/design.def",
    "tone_partition/eco/design.def",
    "tone_partition/final/design.def",
    "tone_partition/final/tone_partition.gds",
    "tone_mapper/global_route/design.def",
    "tone_mapper/route/design.def",
    "tone_mapper/eco/design.def",
    "tone_mapper/final/design.def",
    "tone_mapper/final/tone_mapper.gds",
]


def gds_records(path):
    """Yield (type, payload) for each record of a GDSII stream."""
    data = path.read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset} runs past the end")
        yield kind, data[offset + 4:offset + length]
        offset += length
        if kind == 0x0400:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def compare_gds(first, second):
    """Return (identical bytes, differences outside the date records, date records that differ)."""
    if first.read_bytes() == second.read_bytes():
        return True, [], 0
    dates = 0
    others = []
    records = zip(gds_records(first), gds_records(second))
    for index, ((kind_a, payload_a), (kind_b, payload_b)) in enumerate(records):
        if kind_a != kind_b or (payload_a != payload_b and kind_a not in DATED_RECORDS):
            others.append(f"record {index}: type {kind_a:#06x} against {kind_b:#06x}")
        elif payload_a != payload_b:
            dates += 1
    count_a = sum(1 for _ in gds_records(first))
    count_b = sum(1 for _ in gds_records(second))
    if count_a != count_b:
        others.append(f"{count_a} records against {count_b}")
    return False, others, dates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=Path, help="build folder of the first build")
    parser.add_argument("second", type=Path, help="build folder of the second build")
    parser.add_argument("--file", action="append", help="a layout file to compare, relative to the build folders")
    options = parser.parse_args()

    failures = 0
    for name in options.file or LAYOUT_FILES:
        first = options.first / name
        second = options.second / name
        if not first.is_file() or not second.is_file():
            print(f"compare_builds: FAIL {name}: missing in {first if not first.is_file() else second}")
            failures += 1
            continue
        if name.endswith(".gds"):
            try:
                identical, others, dates = compare_gds(first, second)
            except ValueError as error:
                print(f"compare_builds: FAIL {name}: {error}")
                failures += 1
                continue
            if identical:
                print(f"compare_builds: {name} identical")
            elif others:
                print(f"compare_builds: FAIL {name}: {len(others)} difference(s) beyond date stamps, first {others[0]}")
                failures += 1
            else:
                print(f"compare_builds: {name} equal but for {dates} date stamp(s)")
        elif first.read_bytes() == second.read_bytes():
            print(f"compare_builds: {name} identical")
        else:
            print(f"compare_builds: FAIL {name}: the files differ")
            failures += 1

    if failures:
        print(f"compare_builds: FAIL, {failures} layout file(s) differ")
        return 1
    print("compare_builds: PASS, the layouts of both builds are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
