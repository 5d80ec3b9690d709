#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# survivor_hints.py : equivalence hints pairing registers by name
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# A line '# pair-when NAME[HIGH:LOW] CONDITION' of an invariant file pairs those
# bits only where CONDITION holds in the golden: there the two designs may
# hold different values that nothing reads
PAIR_WHEN = re.compile(r"^# pair-when (\S+)\[(\d+):(\d+)\] (.+)$")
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


def ranges(names, conditions):
    """Yield (word, condition) with consecutive bits of one bus and one condition joined"""
    buses = defaultdict(list)
    for name in sorted(names):
        match = BIT.match(name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            yield name, conditions.get(name)
    for bus, bits in sorted(buses.items()):
        bits = sorted(set(bits))
        low = high = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == high + 1 and \
                    conditions.get(f"{bus}[{bit}]") == conditions.get(f"{bus}[{low}]"):
                high = bit
                continue
            yield f"{bus}[{high}:{low}]", conditions.get(f"{bus}[{low}]")
            if bit is not None:
                low = high = bit


def pair_conditions(paths, names):
    conditions = {}
    for path in paths:
        for line in open(path):
            match = PAIR_WHEN.match(line.rstrip("\n"))
            if not match:
                continue
            bus, high, low, condition = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
            for bit in range(low, high + 1):
                name = f"{bus}[{bit}]"
                if name not in names:
                    sys.exit(f"pair-when names {name}, which is no flop of both designs")
                conditions[name] = condition
    return conditions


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
    conditions = pair_conditions(arguments.invariants, golden & candidate)
    for index, (name, condition) in enumerate(ranges(golden & candidate, conditions)):
        print(f"word pair{index}_golden = A:{name}")
        print(f"word pair{index}_candidate = B:{name}")
        if condition:
            print(f"inv ~({condition}) | pair{index}_golden == pair{index}_candidate")
        else:
            print(f"inv pair{index}_golden == pair{index}_candidate")


if __name__ == "__main__":
    main()
