#!/usr/bin/env python3
"""Netlist port removal."""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"drop_ports: module {top} never ends")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {', '.join(missing)}")

    # Take the ports off the header
    kept = ", ".join(name for name in names if name not in ports)
    new_header = f"module {top}({kept});"

    # Turn their declarations into wires
    body = text[header.end():body_end]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, found = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if found != 1:
            sys.exit(f"drop_ports: output {port} is declared {found} times in {top}")
    return text[:header.start()] + new_header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port to remove")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.netlist, encoding="ascii") as handle:
        text = handle.read()
    result = drop_ports(text, arguments.top, arguments.port)
    with open(arguments.output, "w", encoding="ascii") as handle:
        handle.write(result)
    print(f"drop_ports: {', '.join(arguments.port)} removed from {arguments.top}")


if __name__ == "__main__":
    main()
