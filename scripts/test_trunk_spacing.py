#!/usr/bin/env python3
"""Trunk spacing report against broken copies of a routed layout."""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REPORT = os.path.join(ROOT, "scripts", "trunk_spacing.py")

sys.path.insert(0, os.path.dirname(REPORT))
import trunk_layers as layout  # noqa: E402


def run_report(def_path, arguments):
    result = subprocess.run([sys.executable, REPORT, "--def", def_path] + arguments, capture_output=True, text=True)
    return result.returncode, result.stdout


def net_block(text, net):
    """Start and end of a net's entry in the NETS section."""
    nets = text.index("\nNETS ")
    start = text.index("\n    - %s " % net, nets)
    return start, text.index(";", start)


def trunk_segment(text, net, layer):
    """First straight wire of a net on a layer that is longer than 1 um: (x1, y1, x2, y2)."""
    start, end = net_block(text, net)
    for line in text[start:end].splitlines():
        found = re.search(r"(?:ROUTED|NEW) %s (?:\S+ )*?\( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (-?\d+|\*) (-?\d+|\*) " % layer,
                          line)
        if not found:
            continue
        x1, y1 = int(found.group(1)), int(found.group(2))
        x2 = x1 if found.group(3) == "*" else int(found.group(3))
        y2 = y1 if found.group(4) == "*" else int(found.group(4))
        if abs(x2 - x1) + abs(y2 - y1) > 1000:
            return x1, y1, x2, y2
    return None


def signal_net(text, avoid):
    """A routed net with no rule that is none of the given nets."""
    nets = text.index("\nNETS ")
    for found in re.finditer(r"\n    - (\S+) [^;]*?\+ ROUTED", text[nets:]):
        if found.group(1) not in avoid and "NONDEFAULTRULE" not in found.group(0):
            return found.group(1)
    return None


def add_beside(text, trunk, layer, pitch, avoid):
    """Give another net a wire one track beside a wire of the trunk, at the layer's own spacing."""
    segment = trunk_segment(text, trunk, layer)
    other = signal_net(text, avoid)
    if segment is None or other is None:
        return text
    x1, y1, x2, y2 = segment
    if y1 == y2:
        y1 = y2 = y1 + pitch
    else:
        x1 = x2 = x1 + pitch
    start, end = net_block(text, other)
    line_end = text.index("\n", text.index("+ ROUTED", start))
    added = "\n      NEW %s ( %d %d ) ( %d %d )" % (layer, x1, y1, x2, y2)
    return text[:line_end] + added + text[line_end:]


def drop_rule(text, trunk):
    start, end = net_block(text, trunk)
    return text[:start] + text[start:end].replace(" + NONDEFAULTRULE clock_trunk", "", 1) + text[end:]


def main():
    arguments = sys.argv[1:]
    if "--def" not in arguments:
        print("test_trunk_spacing: name the routed layout with --def and give the report's other options")
        print("0 passed, 1 failed")
        return 1
    at = arguments.index("--def")
    def_path = arguments[at + 1]
    arguments = arguments[:at] + arguments[at + 2:]
    lowest = re.search(r"--layers\s+(\w+)", " ".join(arguments)).group(1)
    library = layout.Library(1000)
    layout.read_lef(arguments[arguments.index("--lef") + 1], library)
    pitch = library.track_pitch(lowest)

    with open(def_path) as stream:
        original = stream.read()
    status, output = run_report(def_path, arguments)
    trunks = re.findall(r"\n    - (\S+) [^;]*?NONDEFAULTRULE clock_trunk", original[original.index("\nNETS "):])
    trunk = next((net for net in trunks if trunk_segment(original, net, lowest)), None)
    if trunk is None:
        print("test_trunk_spacing: FAIL no trunk of %s has a wire on %s" % (def_path, lowest))
        print("0 passed, 1 failed")
        return 1
    print("test_trunk_spacing: cases on %s, trunk %s, layer %s" % (def_path, trunk, lowest))

    # The routed layout sets the count that each broken copy must exceed
    found = re.search(r"^trunk_spacing: (PASS|FAIL), (\d+) place", output, re.M)
    if found is None:
        print("test_trunk_spacing: FAIL the report gave no verdict on %s" % def_path)
        print("0 passed, 1 failed")
        return 1
    base = int(found.group(2))
    print("test_trunk_spacing: routed layout, exit %d, %d place(s) below the rule" % (status, base))
    cases = [
        ("signal wire one track beside a trunk wire", lambda text: add_beside(text, trunk, lowest, pitch, trunks),
         base + 1, r"FAIL %s %s wire .* from signal" % (re.escape(trunk), lowest)),
        ("trunk without its rule", lambda text: drop_rule(text, trunk), base,
         r"FAIL trunk net %s carries no rule" % re.escape(trunk)),
    ]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, change, least, pattern in cases:
            text = change(original)
            if text == original:
                ok, detail = False, "the change did not apply"
            else:
                path = os.path.join(folder, "design.def")
                with open(path, "w") as stream:
                    stream.write(text)
                status, output = run_report(path, arguments)
                verdict = re.search(r"^trunk_spacing: (?:PASS|FAIL), (\d+) place.*$", output, re.M)
                places = int(verdict.group(1)) if verdict else -1
                ok = status == 1 and places >= least and re.search(pattern, output) is not None
                detail = "exit %d, %s" % (status, verdict.group(0) if verdict else "no verdict")
            print("test_trunk_spacing: %s %s (%s)" % ("PASS" if ok else "FAIL", name, detail))
            passed += ok
            failed += not ok
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
