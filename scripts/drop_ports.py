#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports made inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--port", action="append", required=True, help="output port to drop, repeatable")
    options = parser.parse_args()

    text = open(options.netlist).read()
    header = re.search(r"^\s*module\s+\w+\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        sys.exit(f"drop_ports: no module header in {options.netlist}")

    # Take each port out of the header and declare it as a wire, so that its drivers stay
    names = [name.strip() for name in header.group(1).split(",")]
    for port in options.port:
        if port not in names:
            sys.exit(f"drop_ports: {port} is not a port of {options.netlist}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared as an output")
        print(f"drop_ports: {port} is now an inner wire")
    ports = ",\n    ".join(names)
    text = text[:header.start(1)] + ports + text[header.end(1):]

    open(options.copy, "w").write(text)
    print(f"drop_ports: wrote {options.copy}")


if __name__ == "__main__":
    main()
