#!/usr/bin/env python3
"""Copy of a netlist with one port of its top made an inner wire"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: strip_ports.py PORT NETLIST COPY", file=sys.stderr)
        return 2
    port, source, copy = sys.argv[1:]
    text = open(source).read()

    # Drop the port from the header of the module that declares it
    declaration = re.compile(r"^(\s*)output\s+((?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    match = declaration.search(text)
    if not match:
        print(f"strip_ports: {source} has no output {port}", file=sys.stderr)
        return 1
    start = text.rfind("module", 0, match.start())
    header_end = text.index(";", start)
    header = text[start:header_end]
    header = re.sub(r",\s*" + re.escape(port) + r"\b(?!\[)", "", header)
    header = re.sub(r"\b" + re.escape(port) + r"\b(?!\[)\s*,\s*", "", header)
    text = text[:start] + header + text[header_end:]

    # Keep its nets as a wire
    text = declaration.sub(lambda m: f"{m.group(1)}wire {m.group(2)}{port};", text, count=1)
    with open(copy, "w") as out:
        out.write(text)
    print(f"strip_ports: {port} taken off {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
