#!/usr/bin/env python3
"""Bank read use tables"""

import argparse
import csv
import re
import sys
from pathlib import Path

CLOCK_PIN_MW = 2.69
KINDS = ("ldpc", "bcc")
ERRORS = ("stray_reads", "unread_uses", "misplaced_steps")
LINE = re.compile(r"^BANK_USE (\S+?)\.u_bank_use(?:\.\S+)? (.*)$")
FAILURE = re.compile(r"^BANK_USE_FAIL (\S+?)\.u_bank_use(?:\.\S+)? (.*)$")
FAILURE_KINDS = ("used but not read", "stray read", "gather not two cycles")


class BankUseError(Exception):
    pass


def say(message):
    print(f"bank use: {message}", flush=True)


def new_entry():
    return {"steps": {}, "bank": {}, "offset": {}, "errors": {}, "failures": []}


def read_log(path):
    if not path.is_file():
        raise BankUseError(f"no log {path}")
    counts = {}
    for line in path.read_text(errors="replace").splitlines():
        if not line.startswith("BANK_USE"):
            continue
        failure = FAILURE.match(line)
        if failure:
            counts.setdefault(failure.group(1), new_entry())["failures"].append(failure.group(2))
            continue
        match = LINE.match(line)
        if not match:
            raise BankUseError(f"{path}: cannot read: {line}")
        instance, text = match.groups()
        fields = text.split()
        entry = counts.setdefault(instance, new_entry())
        try:
            if fields[0] == "cycles" and len(fields) == 2:
                entry["cycles"] = int(fields[1])
            elif fields[0] == "steps" and len(fields) == 3 and fields[1] in KINDS:
                entry["steps"][fields[1]] = int(fields[2])
            elif fields[0] == "bank" and len(fields) == 8 and fields[3] in KINDS \
                    and fields[4] == "reads" and fields[6] == "used":
                entry["bank"][(int(fields[1]), int(fields[2]), fields[3])] = (int(fields[5]), int(fields[7]))
            elif fields[0] == "offset" and len(fields) == 7 and fields[2] in KINDS \
                    and fields[3] == "reads" and fields[5] == "used":
                entry["offset"][(int(fields[1]), fields[2])] = (int(fields[4]), int(fields[6]))
            elif fields[0] == "errors" and tuple(fields[1::2]) == ERRORS and len(fields) == 7:
                entry["errors"] = {fields[i]: int(fields[i + 1]) for i in range(1, len(fields), 2)}
            else:
                raise BankUseError(f"{path}: cannot read: {line}")
        except (IndexError, ValueError):
            raise BankUseError(f"{path}: cannot read: {line}")
    return counts


def check_run(name, counts):
    """Return the number of problems in one run's counts, printing each."""
    design = [instance for instance in counts if ".dut." in instance]
    if len(design) != 4:
        raise BankUseError(f"{name}: {len(design)} partitions of the design counted, not 4")
    problems = 0
    for instance, entry in sorted(counts.items()):
        for failure in entry["failures"][:3]:
            say(f"{name}: {instance} {failure}")
        # A bench that stops on a wrong point skips the counters' final report, so the failures seen
        # before it are named with the cut count.
        if "cycles" not in entry or len(entry["steps"]) != 2 or len(entry["bank"]) != 16 \
                or len(entry["offset"]) != 8 or len(entry["errors"]) != 3:
            kinds = sorted({kind for kind in FAILURE_KINDS for failure in entry["failures"] if kind in failure})
            seen = f", after {len(entry['failures'])} failures ({', '.join(kinds)})" if entry["failures"] else ""
            raise BankUseError(f"{name}: {instance} printed an incomplete count{seen}")
        for (buffer, bank, kind), (reads, used) in entry["bank"].items():
            if used > reads:
                raise BankUseError(f"{name}: {instance} bank {buffer}.{bank} {kind} has {used} used of {reads} reads")
        if sum(reads for reads, _ in entry["bank"].values()) != sum(reads for reads, _ in entry["offset"].values()):
            raise BankUseError(f"{name}: {instance} counts reads by bank and by offset that differ")
        if entry["failures"] and not any(entry["errors"].values()):
            raise BankUseError(f"{name}: {instance} reported a failure but counted no error")
        for error, number in entry["errors"].items():
            if number:
                text = {"unread_uses": "used banks not read", "stray_reads": "cycles with a stray read",
                        "misplaced_steps": "misplaced gathers"}[error]
                say(f"{name}: {instance} {number} {text}")
                problems += number
    return problems


def offset_sums(entries):
    return {(offset, kind): tuple(sum(entry["offset"][(offset, kind)][i] for entry in entries) for i in range(2))
            for offset in range(4) for kind in KINDS}


def print_offsets(title, sums):
    print()
    print(title)
    print(f"{'offset':>6} {'ldpc read':>10} {'ldpc unused':>12} {'unused %':>8} {'bcc read':>9} {'bcc unused':>11}"
          f" {'unused %':>8}")
    for offset in range(4):
        line = f"{offset:>6}"
        for kind in KINDS:
            reads, used = sums[(offset, kind)]
            share = 100.0 * (reads - used) / reads if reads else 0.0
            width = 10 if kind == "ldpc" else 9
            line += f" {reads:>{width}} {reads - used:>{width + 2}} {share:>8.1f}"
        print(line)


def tabulate(args):
    runs = [line.strip() for line in args.runs.read_text().splitlines() if line.strip()] \
        if args.runs.is_file() else []
    if not runs:
        raise BankUseError(f"no bench run listed in {args.runs}")

    # Check every run
    problems = 0
    workload = None
    everything = []
    for number, plusargs in enumerate(runs, 1):
        counts = read_log(args.logs / f"run_{number}.log")
        problems += check_run(plusargs, counts)
        design = {instance.split(".")[-1]: entry for instance, entry in counts.items() if ".dut." in instance}
        everything += design.values()
        steps = sum(sum(entry["steps"].values()) for entry in counts.values())
        reads = sum(reads for entry in design.values() for reads, _ in entry["bank"].values())
        used = sum(used for entry in design.values() for _, used in entry["bank"].values())
        say(f"{plusargs}: {steps} steps checked, design reads {reads}, used {used}, unused {reads - used}")
        if plusargs == args.workload:
            workload = design
    if workload is None:
        raise BankUseError(f"no run {args.workload}")
    if sum(sum(entry["steps"].values()) for entry in everything) == 0:
        raise BankUseError("no step counted in any run")
    if sum(reads for entry in workload.values() for reads, _ in entry["bank"].values()) == 0:
        raise BankUseError("the workload read no bank")

    # Tabulate the workload per bank
    rows = []
    print()
    print("Workload reads per bank")
    print(f"{'partition':<14} {'buffer':>6} {'bank':>4} {'cycles':>7} {'ldpc read':>10} {'ldpc unused':>12}"
          f" {'bcc read':>9} {'bcc unused':>11} {'unused %':>8}")
    for instance, entry in sorted(workload.items()):
        for buffer in range(2):
            for bank in range(4):
                ldpc = entry["bank"][(buffer, bank, "ldpc")]
                bcc = entry["bank"][(buffer, bank, "bcc")]
                reads = ldpc[0] + bcc[0]
                unused = reads - ldpc[1] - bcc[1]
                share = 100.0 * unused / reads if reads else 0.0
                print(f"{instance:<14} {buffer:>6} {bank:>4} {entry['cycles']:>7} {ldpc[0]:>10} {ldpc[0] - ldpc[1]:>12}"
                      f" {bcc[0]:>9} {bcc[0] - bcc[1]:>11} {share:>8.1f}")
                row = {"partition": instance, "buffer": buffer, "bank": bank, "cycles": entry["cycles"]}
                for kind, (kind_reads, kind_used) in zip(KINDS, (ldpc, bcc)):
                    row[f"{kind}_reads"] = kind_reads
                    row[f"{kind}_used"] = kind_used
                    row[f"{kind}_unused"] = kind_reads - kind_used
                rows.append(row)
    reads = sum(reads for entry in workload.values() for reads, _ in entry["bank"].values())
    used = sum(used for entry in workload.values() for _, used in entry["bank"].values())
    steps = {kind: sum(entry["steps"][kind] for entry in workload.values()) for kind in KINDS}
    print(f"{'all':<14} {'':>6} {'':>4} {'':>7} reads {reads}, used {used}, unused {reads - used}"
          f" ({100.0 * (reads - used) / reads:.1f}%), steps ldpc {steps['ldpc']} bcc {steps['bcc']}")

    # Tabulate by window offset
    print_offsets("Workload reads by bank offset from the window's first word, all partitions", offset_sums(workload.values()))
    print_offsets(f"Reads by bank offset over all {len(runs)} runs, all partitions", offset_sums(everything))

    # Convert the unused reads to clock-pin power
    print()
    print(f"Clock-pin power of the workload's reads at {CLOCK_PIN_MW} mW per always-enabled macro (estimate)")
    print(f"{'partition':<14} {'read mW':>8} {'unused mW':>9} {'ldpc':>6} {'bcc':>6}")
    sums = [0.0] * 4
    for instance, entry in sorted(workload.items()):
        scale = CLOCK_PIN_MW / entry["cycles"]
        unused = {kind: sum(value[0] - value[1] for key, value in entry["bank"].items() if key[2] == kind)
                  for kind in KINDS}
        figures = [sum(value[0] for value in entry["bank"].values()) * scale,
                   (unused["ldpc"] + unused["bcc"]) * scale, unused["ldpc"] * scale, unused["bcc"] * scale]
        sums = [total + figure for total, figure in zip(sums, figures)]
        print(f"{instance:<14} {figures[0]:>8.3f} {figures[1]:>9.3f} {figures[2]:>6.3f} {figures[3]:>6.3f}")
    print(f"{'all':<14} {sums[0]:>8.3f} {sums[1]:>9.3f} {sums[2]:>6.3f} {sums[3]:>6.3f}")

    with args.out.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print()
    say(f"wrote {args.out}")

    if problems:
        raise BankUseError(f"{problems} used banks not read, stray reads or misplaced gathers")
    total = sum(sum(entry["steps"].values()) for entry in everything)
    print(f"BANK USE PASS: {len(runs)} runs, {total} steps of the design's partitions checked, "
          f"{100.0 * (reads - used) / reads:.1f}% of the workload's reads unused")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", type=Path, required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--workload", default="+test=workload")
    args = parser.parse_args()
    try:
        tabulate(args)
    except BankUseError as error:
        print(f"BANK USE FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
