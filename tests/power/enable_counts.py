#!/usr/bin/env python3
"""Enabled cycles of every macro in the workload run."""

import argparse
import csv
import os
import re
import sys

LINE = re.compile(r"^ENABLES (\S+) cycles (\d+) reads (\d+) writes (\d+)$")
SUFFIX = ".u_macro.u_enable_count"
DESIGN = "tone_mapper_tb.dut."

COLUMNS = ("level", "macro", "instance", "cycles", "reads", "writes", "enabled", "idle_share")


class CountError(Exception):
    pass


def say(message):
    print("enables: %s" % message, flush=True)


def expected_macros():
    """Every macro of the design, with its level and kind, in the order of the table."""
    macros = []
    for partition in range(4):
        for buffer in range(2):
            for bank in range(4):
                macros.append(("tone_partition", "fakeram_256x64",
                               "u_partition%d.u_store.g_buffer[%d].g_bank[%d].u_sram" % (partition, buffer, bank)))
    for radio in range(3):
        macros.append(("tone_mapper", "fakeram7_256x32", "u_table_store.g_ru_table[%d].u_ru_table" % radio))
    macros.append(("tone_mapper", "fakeram7_64x28", "u_table_store.u_user_table"))
    return macros


def read_log(path):
    counts = {}
    others = 0
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, start=1):
            line = line.rstrip("\n")
            if not line.startswith("ENABLES"):
                continue
            found = LINE.match(line)
            if not found:
                raise CountError("%s line %d: cannot read %r" % (path, number, line))
            name = found.group(1)
            if not name.endswith(SUFFIX):
                raise CountError("%s line %d: %s is not a macro's counter" % (path, number, name))
            if not name.startswith(DESIGN):
                others += 1
                continue
            instance = name[len(DESIGN):-len(SUFFIX)]
            if instance in counts:
                raise CountError("%s line %d: %s is counted twice" % (path, number, instance))
            counts[instance] = tuple(int(found.group(field)) for field in (2, 3, 4))
    return counts, others


def check(counts):
    macros = expected_macros()
    names = [instance for level, macro, instance in macros]
    missing = [name for name in names if name not in counts]
    if missing:
        raise CountError("%d macro(s) not found in the run: %s" % (len(missing), ", ".join(missing[:8])))
    unknown = sorted(set(counts) - set(names))
    if unknown:
        raise CountError("%d counted macro(s) are not in the design's list: %s" % (len(unknown), ", ".join(unknown)))
    cycles = {counts[name][0] for name in names}
    if len(cycles) != 1:
        raise CountError("the macros counted different numbers of cycles: %s" % sorted(cycles))
    total = cycles.pop()
    if total == 0:
        raise CountError("the run counted no clock cycle")
    rows = []
    for level, macro, instance in macros:
        cycles, reads, writes = counts[instance]
        if reads == 0 or writes == 0:
            raise CountError("%s has %d reads and %d writes, and a macro that the workload never reads or "
                             "writes means the counter is not on its pins" % (instance, reads, writes))
        if reads + writes > cycles:
            raise CountError("%s is enabled on %d of %d cycles" % (instance, reads + writes, cycles))
        rows.append((level, macro, instance, cycles, reads, writes, reads + writes,
                     1.0 - (reads + writes) / cycles))
    return total, rows


def table(rows):
    header = ("Macro", "Reads", "Writes", "Enabled", "Share")
    lines = [(instance, "{:,}".format(reads), "{:,}".format(writes), "{:,}".format(enabled),
              "%.1f%%" % (100.0 * enabled / cycles))
             for level, macro, instance, cycles, reads, writes, enabled, idle in rows]
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in lines]
    return "\n".join(text + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the workload run with the counters bound")
    parser.add_argument("--out", required=True, help="CSV of the counts")
    options = parser.parse_args()

    try:
        if os.path.exists(options.out):
            os.remove(options.out)
        say("reading %s" % options.log)
        counts, others = read_log(options.log)
        say("%d macro(s) of the design counted, %d outside it left out" % (len(counts), others))
        total, rows = check(counts)
        with open(options.out, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(COLUMNS)
            for row in rows:
                writer.writerow(row[:-1] + ("%.6f" % row[-1],))
    except (CountError, OSError) as error:
        say("FAIL %s" % error)
        return 1

    print(table(rows))
    say("wrote %s" % options.out)
    enabled = [row[6] for row in rows if row[0] == "tone_partition"]
    print("ENABLE COUNTS PASS: %d macros over %d cycles, banks enabled on %.1f%% of them on average" % (
        len(rows), total, 100.0 * sum(enabled) / len(enabled) / total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
