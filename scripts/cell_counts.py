#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_counts.py : cells per level as synthesized and placed
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import sys

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

# Haskovo-SF Specification, sections 1 and 10: the planned sizes, and the
# top's and slice's sizes as corrected after the first synthesis
ESTIMATE = {"bank": 27000, "top": 14000, "slice": 122000}
CORRECTED = {"bank": 27000, "top": 21000, "slice": 129000}
BANKS = 4

REQUIRED_FIGURES = ("synth_cells", "placed_cells")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
KINDS = ("logic", "hold", "clock", "tap", "fill", "decap", "sram", "partition")


class CountError(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------


def read_figures(report_file):
    if not os.path.isfile(report_file):
        raise CountError(f"{report_file}: missing")
    with open(report_file) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    cells = {name: value for name, value in figures.items() if "cell" in name}
    for name in REQUIRED_FIGURES:
        if not isinstance(cells.get(name), (int, float)):
            raise CountError(f"{report_file}: no figure {name}")
    return report, cells


def kind_of(name, master):
    if not STANDARD_CELL.search(master):
        return "sram" if master.startswith("fake") else "partition"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("DECAP"):
        return "decap"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(("clkbuf", "clknet")):
        return "clock"
    return "logic"


def count_components(def_file):
    if not os.path.isfile(def_file):
        raise CountError(f"{def_file}: missing")
    counts = dict.fromkeys(KINDS, 0)
    declared = None
    statement = ""
    parsed = 0
    with open(def_file) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.strip().startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise CountError(f"{def_file}: cannot parse component '{' '.join(words)[:80]}'")
            counts[kind_of(words[1], words[2])] += 1
            parsed += 1
        else:
            raise CountError(f"{def_file}: no COMPONENTS section, or it does not end")
    if declared != parsed:
        raise CountError(f"{def_file}: COMPONENTS declares {declared}, {parsed} read")
    counts["placed"] = counts["logic"] + counts["hold"] + counts["clock"]
    counts["components"] = parsed
    return counts


def read_level(run_dir, def_file):
    report_file = os.path.join(run_dir, "report.json")
    report, figures = read_figures(report_file)
    def_file = def_file or os.path.join(run_dir, "layout", "final.def")
    counts = count_components(def_file)

    # The DEF must be the one that the run judged
    with open(def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if digest not in report.get("inputs", {}).values():
        raise CountError(f"{def_file}: not among the inputs of {report_file}")
    return figures, counts


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------


def number(value):
    if value is None:
        return "-"
    if isinstance(value, float) and not value.is_integer():
        return f"{value:,.1f}"
    return f"{int(value):,}"


def ratio(value, plan):
    return f"{value / plan:.2f}"


def print_table(bank, top):
    bank_figures, bank_counts = bank
    top_figures, top_counts = top
    names = list(REQUIRED_FIGURES) + sorted(
        (set(bank_figures) | set(top_figures)) - set(REQUIRED_FIGURES))

    def slice_value(name, bank_value, top_value):
        if bank_value is None or top_value is None:
            return None
        # A figure over all levels already holds the banks
        if name.startswith("all_levels"):
            return top_value
        return BANKS * bank_value + top_value

    print(f"{'':<26}{'sf_bank':>12}{'sf_slice top':>14}{'4 banks + top':>16}")
    print("report.json")
    for name in names:
        bank_value, top_value = bank_figures.get(name), top_figures.get(name)
        print(f"  {name:<24}{number(bank_value):>12}{number(top_value):>14}"
              f"{number(slice_value(name, bank_value, top_value)):>16}")

    labels = {
        "logic": "logic", "hold": "hold (hold*)", "clock": "clock (clkbuf*, clknet*)",
        "placed": "placed, sum of above", "tap": "tap", "fill": "fill", "decap": "decap",
        "sram": "SRAM macros", "partition": "partitions", "components": "all components",
    }
    print("final.def")
    for kind in ("logic", "hold", "clock", "placed", "tap", "fill", "decap", "sram", "partition", "components"):
        bank_value, top_value = bank_counts[kind], top_counts[kind]
        if kind == "partition":
            combined = top_value
        elif kind == "components":
            combined = BANKS * bank_value + top_value - top_counts["partition"]
        else:
            combined = BANKS * bank_value + top_value
        print(f"  {labels[kind]:<24}{number(bank_value):>12}{number(top_value):>14}{number(combined):>16}")

    bank_placed, top_placed = bank_counts["placed"], top_counts["placed"]
    slice_placed = BANKS * bank_placed + top_placed
    bank_synth, top_synth = bank_figures["synth_cells"], top_figures["synth_cells"]
    slice_synth = BANKS * bank_synth + top_synth

    print("specification")
    print(f"  {'planned estimate':<24}{number(ESTIMATE['bank']):>12}{number(ESTIMATE['top']):>14}"
          f"{number(ESTIMATE['slice']):>16}")
    print(f"  {'corrected after synthesis':<24}{number(CORRECTED['bank']):>12}{number(CORRECTED['top']):>14}"
          f"{number(CORRECTED['slice']):>16}")
    print(f"  {'synthesized / planned':<24}{ratio(bank_synth, ESTIMATE['bank']):>12}"
          f"{ratio(top_synth, ESTIMATE['top']):>14}{ratio(slice_synth, ESTIMATE['slice']):>16}")
    print(f"  {'placed / planned':<24}{ratio(bank_placed, ESTIMATE['bank']):>12}"
          f"{ratio(top_placed, ESTIMATE['top']):>14}{ratio(slice_placed, ESTIMATE['slice']):>16}")
    print(f"  {'placed / corrected':<24}{ratio(bank_placed, CORRECTED['bank']):>12}"
          f"{ratio(top_placed, CORRECTED['top']):>14}{ratio(slice_placed, CORRECTED['slice']):>16}")

    print()
    for level, (figures, counts) in (("sf_bank", bank), ("sf_slice", top)):
        agree = "agrees with" if counts["placed"] == figures["placed_cells"] else "DIFFERS from"
        print(f"{level}: DEF placed {counts['placed']:,} {agree} placed_cells {number(figures['placed_cells'])}")
    return all(counts["placed"] == figures["placed_cells"] for figures, counts in (bank, top))


def main():
    parser = argparse.ArgumentParser(description="Cells per level against the sizing plan.")
    parser.add_argument("--bank", default="build/signoff/sf_bank", help="sign-off run folder of sf_bank")
    parser.add_argument("--slice", default="build/signoff/sf_slice", help="sign-off run folder of sf_slice")
    parser.add_argument("--bank-def", help="final DEF of sf_bank (default: the run's layout/final.def)")
    parser.add_argument("--slice-def", help="final DEF of sf_slice (default: the run's layout/final.def)")
    arguments = parser.parse_args()

    try:
        bank = read_level(arguments.bank, arguments.bank_def)
        top = read_level(arguments.slice, arguments.slice_def)
    except (CountError, OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0 if print_table(bank, top) else 1


if __name__ == "__main__":
    sys.exit(main())
