#!/usr/bin/env python3
"""Release comparison table"""

import argparse
import json
import os
import re
import sys

LEVELS = ("tone_partition", "tone_mapper")

# Figure, label, scale, format; a figure missing from a report fails the table
ROWS = (
    ("synth_cells", "synthesized cells", 1, "{:,.0f}"),
    ("placed_cells", "placed cells (no taps, fill or macros)", 1, "{:,.0f}"),
    ("cell_area_um2", "standard-cell area (um2)", 1, "{:,.1f}"),
    ("die_area_um2", "die area (um2)", 1, "{:,.0f}"),
    ("die_width_um", "die width (um)", 1, "{:.1f}"),
    ("power_mw", "power at TT, workload (mW)", 1, "{:.1f}"),
    ("setup_slack_func_SS_eol_ns", "setup slack, func at SS_eol (ps)", 1000, "{:+.1f}"),
    ("setup_slack_shift_SS_eol_ns", "setup slack, shift at SS_eol (ps)", 1000, "{:+.1f}"),
    ("hold_slack_ns", "hold slack, worst corner (ps)", 1000, "{:+.1f}"),
    ("clock_latency_ns", "clock insertion, sign-off check of the level (ps)", 1000, "{:.1f}"),
    ("clock_skew_ns", "clock skew, sign-off check of the level (ps)", 1000, "{:.1f}"),
    ("wire_length_um", "routed wire length (um)", 1, "{:,.0f}"),
)

CLOCK_FIGURE = re.compile(r"func (\S+) (clk|hclk) insertion ([0-9.]+) global skew ([0-9.]+)")


def say(message):
    print(f"release_compare: {message}", file=sys.stderr)


def read_report(folder, level):
    path = os.path.join(folder, level, "report.json")
    if not os.path.isfile(path):
        raise SystemExit(f"release_compare: FAIL, no report {path}")
    with open(path) as handle:
        report = json.load(handle)
    say(f"read {path}: verdict {report.get('verdict')}, release {report.get('release')}")
    return report


def read_clocks(path):
    """Return {(corner, clock): (insertion, skew)} from an own-check summary."""
    if not path:
        return {}
    if not os.path.isfile(path):
        raise SystemExit(f"release_compare: FAIL, no own-check summary {path}")
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("skew_insertion"):
                for corner, clock, insertion, skew in CLOCK_FIGURE.findall(line):
                    figures[(corner, clock)] = (float(insertion), float(skew))
    if not figures:
        raise SystemExit(f"release_compare: FAIL, no skew_insertion figures in {path}")
    return figures


def cell(report, key, scale, form):
    figures = report["figures"]
    if key not in figures or figures[key] is None:
        raise SystemExit(f"release_compare: FAIL, figure {key} missing from {report.get('name')}")
    return form.format(figures[key] * scale)


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join("   " + line for line in lines)


def main():
    parser = argparse.ArgumentParser(description="Set two releases' sign-off figures side by side.")
    parser.add_argument("--before", required=True, help="sign-off output folder of the earlier release")
    parser.add_argument("--after", required=True, help="sign-off output folder of the later release")
    parser.add_argument("--labels", nargs=2, default=("before", "after"))
    parser.add_argument("--before-own", help="own-check summary.txt of the earlier release")
    parser.add_argument("--after-own", help="own-check summary.txt of the later release")
    args = parser.parse_args()

    rows = []
    for level in LEVELS:
        before = read_report(args.before, level)
        after = read_report(args.after, level)
        for key, label, scale, form in ROWS:
            rows.append((f"``{level}``", label, cell(before, key, scale, form), cell(after, key, scale, form)))
    header = ("Level", "Figure", args.labels[0], args.labels[1])
    print(table(header, rows))

    clocks_before = read_clocks(args.before_own)
    clocks_after = read_clocks(args.after_own)
    if clocks_before or clocks_after:
        print()
        rows = []
        for corner, clock in sorted(set(clocks_before) | set(clocks_after),
                                    key=lambda item: (("SS_eol", "TT", "FF_eol").index(item[0]), item[1])):
            line = [corner, f"``{clock}``"]
            for figures in (clocks_before, clocks_after):
                if (corner, clock) in figures:
                    insertion, skew = figures[(corner, clock)]
                    line += [f"{insertion:.1f}", f"{skew:.1f}"]
                else:
                    line += ["not run", "not run"]
            rows.append(tuple(line))
        header = ("Corner", "Clock", f"insertion, {args.labels[0]}", f"skew, {args.labels[0]}",
                  f"insertion, {args.labels[1]}", f"skew, {args.labels[1]}")
        print(table(header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
