#!/usr/bin/env python3
"""Worst path of a timing report"""

import argparse
import re
import sys

SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


def paths(text):
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        slack = None
        for line in block.splitlines():
            found = SLACK.match(line)
            if found:
                slack = float(found.group(1))
        if slack is None:
            raise SystemExit("worst_path: FAIL, a path without a slack line")
        yield slack, block


def main():
    parser = argparse.ArgumentParser(description="Print the path of least slack in a timing report.")
    parser.add_argument("report")
    parser.add_argument("--lines", type=int, default=0, help="keep at most this many lines of the path (0: all)")
    args = parser.parse_args()
    with open(args.report) as handle:
        found = list(paths(handle.read()))
    if not found:
        raise SystemExit(f"worst_path: FAIL, no path in {args.report}")
    slack, block = min(found, key=lambda item: item[0])
    print(f"worst_path: {len(found)} paths in {args.report}, least slack {slack * 1000:.1f} ps", file=sys.stderr)
    lines = block.rstrip().splitlines()
    if args.lines and len(lines) > args.lines:
        lines = lines[:args.lines // 2] + ["   ..."] + lines[-(args.lines - args.lines // 2):]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
