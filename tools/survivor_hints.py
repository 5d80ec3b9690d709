#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# survivor_hints.py : equivalence hints pairing registers by name
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"\\\$_DFF_P_\s+\S+\s+(?:/\*[^*]*\*/\s*)?\((.*?)\);", re.S)
OUTPUT = re.compile(r"\.Q\(([^)]*)\)")
BIT = re.compile(r"^(\S+)\[(\d+)\]$")


def flop_outputs(path):
    names = set()
    for body in FLOP.findall(open(path).read()):
        match = OUTPUT.search(body)
        if not match:
            sys.exit(f"{path}: a flop without Q")
        names.add(match.group(1).strip().lstrip("\\").replace(" ", ""))
    if not names:
        sys.exit(f"{path}: no flop of Yosys's gate cells")
    return names


def ranges(names):
    buses = defaultdict(list)
    for name in sorted(names):
        match = BIT.match(name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            yield name
    for bus, bits in sorted(buses.items()):
        bits = sorted(set(bits))
        low = high = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == high + 1:
                high = bit
                continue
            yield f"{bus}[{high}:{low}]"
            if bit is not None:
                low = high = bit


def main():
    parser = argparse.ArgumentParser(description="pair the flops of two Yosys netlists by name")
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("invariants", nargs="*", help="hint files copied ahead of the pairs")
    arguments = parser.parse_args()

    for path in arguments.invariants:
        sys.stdout.write(open(path).read())

    golden = flop_outputs(arguments.golden)
    candidate = flop_outputs(arguments.candidate)
    print(f"# {len(golden & candidate)} flops paired by name; golden alone {len(golden - candidate)}, "
          f"candidate alone {len(candidate - golden)}")
    for index, name in enumerate(ranges(golden & candidate)):
        print(f"word pair{index}_golden = A:{name}")
        print(f"word pair{index}_candidate = B:{name}")
        print(f"inv pair{index}_golden == pair{index}_candidate")


if __name__ == "__main__":
    main()
