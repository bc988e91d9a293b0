#!/usr/bin/env python3
"""Bump feed points of the sign-off configuration."""

import argparse
import re
import sys

BLOCK = re.compile(r"^sources\.(VDD|VSS) = \[\n(?:  .*\n)*?\]\n", re.M)


def blocks(text, where):
    found = {match.group(1): match.group(0) for match in BLOCK.finditer(text)}
    if set(found) != {"VDD", "VSS"}:
        raise ValueError("%s: expected sources.VDD and sources.VSS, found %s" % (where, sorted(found) or "none"))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", required=True, help="power_sources.toml written by the final layout stage")
    parser.add_argument("--config", required=True, help="sign-off configuration that lists the sources")
    parser.add_argument("--check", action="store_true", help="only compare, and fail where they differ")
    args = parser.parse_args()

    # Read both lists
    try:
        with open(args.points) as stream:
            written = blocks(stream.read(), args.points)
        with open(args.config) as stream:
            config = stream.read()
        listed = blocks(config, args.config)
    except (OSError, ValueError) as error:
        print("power_sources: FAIL, %s" % error)
        return 1
    for net in ("VDD", "VSS"):
        print("power_sources: %s has %d feed points in the layout, %d in %s" % (
            net, written[net].count('"M9"'), listed[net].count('"M9"'), args.config))

    # Compare, or put the layout's lists in place of the configuration's
    same = all(written[net] == listed[net] for net in ("VDD", "VSS"))
    if args.check:
        print("power_sources: %s" % ("PASS, the configuration lists the layout's bumps" if same
                                     else "FAIL, the configuration's bumps differ from the layout's"))
        return 0 if same else 1
    if same:
        print("power_sources: %s already lists the layout's bumps" % args.config)
        return 0
    for net in ("VDD", "VSS"):
        config = config.replace(listed[net], written[net])
    with open(args.config, "w") as stream:
        stream.write(config)
    print("power_sources: wrote the layout's bumps into %s" % args.config)
    return 0


if __name__ == "__main__":
    sys.exit(main())
