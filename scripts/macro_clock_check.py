#!/usr/bin/env python3
"""Macro clock gates of a routed level."""

import argparse
import gzip
import re
import sys

MACROS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28")
MACRO_CLOCK = "clk"
MACRO_ENABLE = "ce_in"
BUFFER = re.compile(r"^BUF")
GATE = re.compile(r"^ICG")

NET_ENTRY = re.compile(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+(?:\s+\+\s*SYNTHESIZED)?\s*\))*)\s*(?:\+.*)?", re.S)
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)")


class ParseError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            return stream.read()
    except OSError as error:
        raise ParseError("cannot read %s (%s)" % (path, error.strerror or error))


def entries(text, name):
    """Entries of a DEF section, checked against the count in its header."""
    start = re.search(r"^\s*%s\s+(\d+)\s*;" % name, text, re.M)
    if start is None:
        raise ParseError("no %s section" % name)
    end = text.find("\nEND %s" % name, start.end())
    if end < 0:
        raise ParseError("section %s has no END" % name)
    body = text[start.end():end]
    if '"' in body:
        found = re.findall(r'(?:"[^"]*"|[^;"])+;', body)
    else:
        found = [entry + ";" for entry in body.split(";")[:-1]]
    rest = body[sum(len(entry) for entry in found):]
    if rest.strip():
        raise ParseError("section %s ends in an entry without ';': %s" % (name, rest.strip()[:80]))
    found = [entry[:-1] for entry in found]
    if len(found) != int(start.group(1)):
        raise ParseError("section %s declares %s entries and holds %d" % (name, start.group(1), len(found)))
    return found


def read_def(path):
    text = read_text(path)
    if not re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
        raise ParseError("%s has no DESIGN line" % path)

    # Read the cells
    masters = {}
    for entry in entries(text, "COMPONENTS"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise ParseError("unparsed COMPONENTS entry: %s" % " ".join(words)[:80])
        masters[words[1]] = words[2]

    # Read the connections of every net
    nets = {}
    pin_net = {}
    for entry in entries(text, "NETS"):
        found = NET_ENTRY.fullmatch(entry)
        if found is None:
            raise ParseError("unparsed NETS entry: %s" % " ".join(entry.split())[:80])
        pins = NET_PIN.findall(found.group(2))
        for inst, pin in pins:
            if inst != "PIN" and inst not in masters:
                raise ParseError("net %s names cell %s, which COMPONENTS does not list" % (found.group(1), inst))
            pin_net[(inst, pin)] = found.group(1)
        nets[found.group(1)] = pins
    return masters, nets, pin_net


def plain(name):
    return name.replace("\\", "")


def describe(masters, inst, pin):
    if inst == "PIN":
        return "port %s" % plain(pin)
    return "%s %s (%s)" % (plain(inst), pin, masters[inst])


def net_driver(masters, nets, net, load):
    """The buffer or gate that drives a net, as (cell, kind), or (None, reason)."""
    others = [(inst, pin) for inst, pin in nets[net] if (inst, pin) != load]
    drivers = [(inst, pin) for inst, pin in others if inst != "PIN" and
               ((BUFFER.match(masters[inst]) and pin == "Y") or (GATE.match(masters[inst]) and pin == "GCLK"))]
    if len(drivers) == 1:
        inst = drivers[0][0]
        return inst, "gate" if GATE.match(masters[inst]) else "buffer"
    if drivers:
        return None, "net %s has %d drivers (%s)" % (plain(net), len(drivers),
                                                      ", ".join(describe(masters, *end) for end in drivers))
    listed = ", ".join(describe(masters, *end) for end in others[:4]) or "nothing"
    more = " and %d more" % (len(others) - 4) if len(others) > 4 else ""
    return None, "net %s is driven by no buffer or gate (its other pins: %s%s)" % (plain(net), listed, more)


def buffer_root(masters, nets, pin_net, net):
    """The net above a run of buffers, and the buffers passed."""
    passed = []
    while True:
        drivers = [inst for inst, pin in nets.get(net, []) if inst != "PIN" and pin == "Y"
                   and BUFFER.match(masters[inst])]
        if len(drivers) != 1 or drivers[0] in passed or (drivers[0], "A") not in pin_net:
            return net, passed
        passed.append(drivers[0])
        net = pin_net[(drivers[0], "A")]


def gated_loads(masters, nets, pin_net, gate):
    """Every pin that the gate's output reaches through buffers, other than buffer inputs."""
    loads = []
    start = pin_net.get((gate, "GCLK"))
    queue = [(start, (gate, "GCLK"))] if start else []
    seen = set()
    while queue:
        net, driver = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in nets[net]:
            if (inst, pin) == driver:
                continue
            if inst != "PIN" and BUFFER.match(masters[inst]) and pin == "A":
                following = pin_net.get((inst, "Y"))
                if following:
                    queue.append((following, (inst, "Y")))
                continue
            loads.append((inst, pin))
    return loads


def check_macro(masters, nets, pin_net, macro):
    """Misses and findings of one macro's clock."""
    misses = []
    clock_net = pin_net.get((macro, MACRO_CLOCK))
    if clock_net is None:
        return ["%s has no net" % MACRO_CLOCK], {}

    # Trace the clock pin back through buffers to its gate
    buffers = []
    net, load = clock_net, (macro, MACRO_CLOCK)
    gate = None
    while gate is None:
        inst, kind = net_driver(masters, nets, net, load)
        if inst is None:
            misses.append("no gate, %s" % kind)
            break
        if kind == "gate":
            gate = inst
        elif inst in buffers or (inst, "A") not in pin_net:
            misses.append("buffer %s has no input net or closes a loop" % plain(inst))
            break
        else:
            buffers.append(inst)
            net, load = pin_net[(inst, "A")], (inst, "A")
    found = {"buffers": buffers, "gate": gate}
    if gate is None:
        if buffers:
            first = buffers[0]
            feed = pin_net[(first, "A")]
            misses.append("%d buffer(s) up from the pin, the first %s (%s) fed by net %s with %d pins"
                          % (len(buffers), plain(first), masters[first], plain(feed), len(nets[feed])))
        return misses, found

    # Check that the gate clocks this macro alone
    others = [end for end in gated_loads(masters, nets, pin_net, gate) if end != (macro, MACRO_CLOCK)]
    if others:
        listed = ", ".join(describe(masters, *end) for end in others[:4])
        more = " and %d more" % (len(others) - 4) if len(others) > 4 else ""
        misses.append("gate %s also drives %s%s" % (plain(gate), listed, more))

    # Compare the gate's enable with the macro's chip enable
    enable = pin_net.get((gate, "ENA"))
    chip_enable = pin_net.get((macro, MACRO_ENABLE))
    found["enable"] = enable
    test_enable = pin_net.get((gate, "SE"))
    found["test_enable"] = "none"
    if test_enable:
        root, passed = buffer_root(masters, nets, pin_net, test_enable)
        ports = [pin for inst, pin in nets[root] if inst == "PIN"]
        source = "port %s" % ports[0] if ports else "net %s" % plain(root)
        found["test_enable"] = "%s from %s through %d buffer(s)" % (plain(test_enable), source, len(passed))
    if chip_enable is None:
        misses.append("%s has no net" % MACRO_ENABLE)
    elif enable is None:
        misses.append("gate %s has no ENA net" % plain(gate))
    elif enable != chip_enable:
        enable_root, enable_buffers = buffer_root(masters, nets, pin_net, enable)
        chip_root, chip_buffers = buffer_root(masters, nets, pin_net, chip_enable)
        if enable_root == chip_root:
            found["enable"] = ("%s, a buffered copy of net %s like %s net %s (%d buffer(s) to ENA, %d to %s)"
                               % (plain(enable), plain(enable_root), MACRO_ENABLE, plain(chip_enable),
                                  len(enable_buffers), len(chip_buffers), MACRO_ENABLE))
        else:
            misses.append("ENA net %s is not the %s net %s" % (plain(enable), MACRO_ENABLE, plain(chip_enable)))
    return misses, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of one level")
    parser.add_argument("--expect", type=int, help="number of macros that the level holds")
    options = parser.parse_args()

    print("macro_clocks: reading %s" % options.def_path)
    try:
        masters, nets, pin_net = read_def(options.def_path)
    except ParseError as error:
        print("MACRO CLOCKS: FAIL, %s" % error)
        return 1
    print("macro_clocks: %d cells, %d nets" % (len(masters), len(nets)))

    # Check every macro
    macros = sorted(inst for inst, master in masters.items() if master in MACROS)
    passed = 0
    for macro in macros:
        misses, found = check_macro(masters, nets, pin_net, macro)
        gate = found.get("gate")
        path = ", ".join(masters[inst] for inst in found.get("buffers", [])) or "no buffer"
        if misses:
            print("macro_clocks: FAIL %s (%s): %s" % (plain(macro), masters[macro], "; ".join(misses)))
            continue
        passed += 1
        print("macro_clocks: PASS %s (%s) on gate %s (%s) through %s, enable %s, test enable %s"
              % (plain(macro), masters[macro], plain(gate), masters[gate], path, plain(found["enable"]),
                 found["test_enable"]))

    # Sum up
    problems = []
    if not macros:
        problems.append("no macro of %s in the layout" % ", ".join(MACROS))
    if options.expect is not None and len(macros) != options.expect:
        problems.append("%d macros where %d are expected" % (len(macros), options.expect))
    verdict = "PASS" if passed == len(macros) and not problems else "FAIL"
    print("MACRO CLOCKS: %s, %d of %d macros on their own gate%s"
          % (verdict, passed, len(macros), "".join(", " + problem for problem in problems)))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
