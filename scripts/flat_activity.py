#!/usr/bin/env python3
"""Workload activity of the flat design, from both levels' sign-off power runs."""

import argparse
import os
import sys

from power_share import ShareError, read_activity


def say(message):
    print("flat_activity: %s" % message, flush=True)


def tcl_word(text):
    if any(character in text for character in "{}\\\n"):
        raise ShareError("the name %r cannot be written as a Tcl word" % text)
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="activity of the top's power run")
    parser.add_argument("--partition", required=True, help="activity of the partition's power run")
    parser.add_argument("--instance", action="append", required=True,
                        help="a partition instance of the top, which takes the partition run's activity")
    parser.add_argument("--out", required=True, help="Tcl file that sets the array flat_activity")
    options = parser.parse_args()

    try:
        if os.path.exists(options.out):
            os.remove(options.out)

        # Read both runs
        top = read_activity(options.top)
        say("%d pins and ports in %s" % (len(top), options.top))
        partition = read_activity(options.partition)
        say("%d pins and ports in %s" % (len(partition), options.partition))

        # Give every partition copy the partition run's activity
        # The top's own run also annotates the partition pins, and its figures are kept for them.
        merged = dict(top)
        kept = 0
        for instance in options.instance:
            prefix = instance + "."
            if not any(name.startswith(prefix) for name in top):
                raise ShareError("the top's activity has no pin of %s" % instance)
            for name, rate in partition.items():
                flat = prefix + name
                if flat in merged:
                    kept += 1
                    continue
                merged[flat] = rate
        say("%d pins and ports in the flat design, %d partition pins kept at the top's figure" % (len(merged), kept))

        lines = ["array set flat_activity {"]
        lines += ["  %s {%r %r}" % (tcl_word(name), rate, duty) for name, (rate, duty) in sorted(merged.items())]
        lines.append("}")
        os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
        with open(options.out, "w") as stream:
            stream.write("# Written by scripts/flat_activity.py from %s and %s\n" % (options.top, options.partition))
            stream.write("\n".join(lines) + "\n")
    except (ShareError, OSError) as error:
        say("FAIL %s" % error)
        return 1

    say("wrote %s" % options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
