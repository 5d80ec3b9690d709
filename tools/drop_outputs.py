#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_outputs.py : netlist copy with named output ports made wires
# -----------------------------------------------------------------------------

import re
import sys


def drop_outputs(text, names):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit("drop_outputs: no module header")

    # Port list without the dropped names
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    if len(ports) - len(kept) != len(names):
        sys.exit("drop_outputs: not every name is a port: " + " ".join(names))
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Declarations become wires, so the drivers stay connected
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit("drop_outputs: no output declaration of " + name)
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_outputs.py NETLIST COPY PORT...")
    with open(sys.argv[1]) as source:
        text = drop_outputs(source.read(), sys.argv[3:])
    with open(sys.argv[2], "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
