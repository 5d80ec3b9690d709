#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_slvt.py : SLVT share of the routed levels
# -----------------------------------------------------------------------------

import argparse
import sys

# Haskovo-SF Specification, section 7
LIMIT_PCT = 25.0


def read_summary(path):
    """The figures of a timing summary of the flow, one name and value a line."""
    figures = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    return figures


def main():
    parser = argparse.ArgumentParser(description="SLVT share of routed levels")
    parser.add_argument("summaries", nargs="+", help="final_ss_summary.rpt of each level")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for path in arguments.summaries:
        try:
            figures = read_summary(path)
            share = float(figures["slvt_percent"])
            cells = int(figures["cells"])
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL {path}: cannot read the SLVT share: {error!r}")
            failed += 1
            continue
        over = share > LIMIT_PCT
        print(f"{'FAIL' if over else 'PASS'} {path}: {share:.1f} % SLVT of {cells} cells, "
              f"{'over' if over else 'within'} {LIMIT_PCT:.0f} %")
        if over:
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
