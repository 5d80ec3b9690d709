#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# icg_as_enable.py : clock gates of a gate-cell netlist written as enables
# -----------------------------------------------------------------------------
# Reads a flat netlist of Yosys gate cells in which ICGx1 cells of the kit gate
# the clock of some $_DFF_P_ flops, and writes the same design with each such
# gate removed and each flop behind it clocked by the gate's own clock and
# loaded through a multiplexer on ENA | SE. An ICG's latch passes the enable
# of the low phase to the next rising edge, so a flop behind it loads on a
# rising edge exactly when the enable is 1 ahead of it: the two forms load the
# same values in every cycle. Flop names and nets are kept, so registers pair
# by name as before.

import argparse
import re
import sys

ICG = re.compile(r"^  ICGx1_ASAP7_75t_[LRS]+ (\S+) +\(\n((?:    \..*\n)+?)  \);\n", re.M)
DFF = re.compile(r"^  \\\$_DFF_P_ +(\S+)( +/\*[^*]*\*/)? \(\n((?:    \..*\n)+?)  \);\n", re.M)
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")
FIRST_CELL = re.compile(r"^  (?:\\\$_|ICGx1_)", re.M)


def pins(body, where):
    found = {}
    for line in body.splitlines():
        match = PIN.match(line)
        if not match:
            sys.exit(f"icg_as_enable: unread pin line in {where}: {line!r}")
        found[match.group(1)] = match.group(2)
    return found


def main():
    parser = argparse.ArgumentParser(description="write the kit's clock gates of a netlist as enables")
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()

    # Gated clock net -> (clock, enable terms)
    gates = {}
    for match in ICG.finditer(text):
        found = pins(match.group(2), match.group(1))
        if set(found) != {"CLK", "ENA", "SE", "GCLK"}:
            sys.exit(f"icg_as_enable: {match.group(1)} has pins {sorted(found)}")
        if found["GCLK"] in gates:
            sys.exit(f"icg_as_enable: two gates drive {found['GCLK']}")
        gates[found["GCLK"]] = (found["CLK"], found["ENA"], found["SE"])
    if not gates:
        sys.exit("icg_as_enable: no clock gate found")
    if text.count("ICGx1_ASAP7_75t_") != len(gates):
        sys.exit("icg_as_enable: a clock gate is written in a form that this script does not read")
    text = ICG.sub("", text)

    declarations = []
    enables = {}
    cells = []
    for index, (gclk, (clock, ena, se)) in enumerate(sorted(gates.items())):
        enable = f"_icg_enable_{index}_"
        declarations.append(f"  wire {enable};\n")
        cells.append(f"  \\$_OR_  _icg_or_{index}_ (\n    .A({ena}),\n    .B({se}),\n    .Y({enable})\n  );\n")
        enables[gclk] = (clock, enable)

    converted = 0
    counter = 0

    def convert(match):
        nonlocal converted, counter
        found = pins(match.group(3), match.group(1))
        if set(found) != {"C", "D", "Q"}:
            sys.exit(f"icg_as_enable: flop {match.group(1)} has pins {sorted(found)}")
        if found["C"] not in enables:
            return match.group(0)
        clock, enable = enables[found["C"]]
        data = f"_icg_data_{counter}_"
        counter += 1
        converted += 1
        declarations.append(f"  wire {data};\n")
        return (f"  \\$_MUX_  _icg_mux_{counter - 1}_ (\n    .A({found['Q']}),\n    .B({found['D']}),\n"
                f"    .S({enable}),\n    .Y({data})\n  );\n"
                f"  \\$_DFF_P_ {match.group(1)}{match.group(2) or ''} (\n    .C({clock}),\n    .D({data}),\n"
                f"    .Q({found['Q']})\n  );\n")

    text = DFF.sub(convert, text)
    # Every gated clock net must now be unread
    for gclk in gates:
        if re.search(r"\(" + re.escape(gclk) + r"\)", text):
            sys.exit(f"icg_as_enable: {gclk} still clocks something other than a $_DFF_P_")
    first = FIRST_CELL.search(text)
    if not first:
        sys.exit("icg_as_enable: no cell found")
    text = text[:first.start()] + "".join(declarations) + "".join(cells) + text[first.start():]
    open(arguments.out, "w").write(text)
    print(f"icg_as_enable: {len(gates)} clock gates, {converted} flops behind them written with enables")


if __name__ == "__main__":
    main()
