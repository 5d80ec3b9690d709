#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_combined.py : bank plus top static drop at 1.25 x peak
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

# Haskovo-SF Specification, section 8.2
LIMIT_PCT = 3.0
PEAK_SCALE = 1.25
RAILS = ("VDD", "VSS")
BANK_GDS = "build/sf_bank/final.gds"
LEVELS = {"bank": "sf_bank", "top": "sf_slice"}

FIGURE = re.compile(r"^\s*([0-9]+(?:\.[0-9]+)?)\s*%")


def read_report(path):
    """The report's name, verdict, ir check and inputs, or the reason it can't be read."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        return None, f"{path} has no checks"
    if not isinstance(report["checks"].get("ir"), dict):
        return None, f"{path} has no ir check"
    return report, None


def rail_drop(report, rail):
    """Drop in % at peak from the ir item drop/RAIL, or the reason it is missing."""
    items = report["checks"]["ir"].get("items") or []
    found = [item for item in items if isinstance(item, dict) and item.get("name") == f"drop/{rail}"]
    if len(found) != 1:
        return None, f"{report.get('name', 'report')} has {len(found)} drop/{rail} items in its ir check"
    text = str(found[0].get("text", ""))
    match = FIGURE.match(text)
    if not match:
        return None, f"cannot read the drop of {report.get('name', 'report')} in '{text}'"
    return float(match.group(1)), None


def main():
    parser = argparse.ArgumentParser(description="Combined static drop of the bank and the top")
    parser.add_argument("--bank", required=True, help="report.json of the bank's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the slice's sign-off run")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    reports = {}
    print(f"Static drop of bank and top at {PEAK_SCALE} x peak power, limit {LIMIT_PCT} % per rail")
    for role, path in (("bank", arguments.bank), ("top", arguments.top)):
        report, problem = read_report(path)
        if problem:
            print(f"FAIL report   {role}: {problem}")
            failed += 1
            continue
        if report.get("top") != LEVELS[role]:
            print(f"FAIL report   {role}: {path} is a report of {report.get('top')}, not {LEVELS[role]}")
            failed += 1
            continue
        reports[role] = report
        print(f"     report   {role}: {path}, {report.get('name')}, verdict {report.get('verdict')}, "
              f"ir {report['checks']['ir'].get('status')}")

    # Both runs must have judged the same bank layout
    if len(reports) == 2:
        bank_hash = (reports["bank"].get("inputs") or {}).get(BANK_GDS)
        top_hash = (reports["top"].get("inputs") or {}).get(BANK_GDS)
        if not bank_hash or not top_hash:
            missing = " and ".join(role for role, value in (("bank", bank_hash), ("top", top_hash)) if not value)
            print(f"FAIL layouts  no {BANK_GDS} among the inputs of the {missing} report")
            failed += 1
        elif bank_hash != top_hash:
            print(f"FAIL layouts  {BANK_GDS} differs: {bank_hash[:12]} in the bank report, "
                  f"{top_hash[:12]} in the top report")
            failed += 1
        else:
            print(f"PASS layouts  {BANK_GDS} {bank_hash[:12]} in both reports")
            passed += 1

    for rail in RAILS:
        drops = {}
        problems = []
        for role in ("bank", "top"):
            if role not in reports:
                problems.append(f"no {role} report")
                continue
            drop, problem = rail_drop(reports[role], rail)
            if problem:
                problems.append(problem)
            else:
                drops[role] = drop
        if problems:
            print(f"FAIL {rail:<8} {'; '.join(problems)}")
            failed += 1
            continue
        total = drops["bank"] + drops["top"]
        scaled = total * PEAK_SCALE
        over = scaled > LIMIT_PCT
        print(f"{'FAIL' if over else 'PASS'} {rail:<8} bank {drops['bank']:.3f} + top {drops['top']:.3f} "
              f"= {total:.3f} %, x {PEAK_SCALE} = {scaled:.3f} %{f', over {LIMIT_PCT} %' if over else ''}")
        if over:
            failed += 1
        else:
            passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
