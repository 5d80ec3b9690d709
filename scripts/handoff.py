#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff.py : sign-off run record, summaries and manifest of the hand-off
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import sys


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path):
    if not os.path.isfile(path):
        raise HandoffError(f"{path} is missing: hand-off takes the parasitics and reports of a whole "
                           f"sign-off run, so run 'make signoff' first")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise HandoffError(f"cannot read {path}: {error}")
    for key in ("version", "name", "verdict", "checks", "inputs"):
        if key not in report:
            raise HandoffError(f"{path} has no '{key}'")
    return report


def check_items(report, path, check):
    if check not in report["checks"]:
        raise HandoffError(f"{path} has no {check} check")
    return {item["name"]: item for item in report["checks"][check]["items"]}


# -----------------------------------------------------------------------------
# Sign-off run
# -----------------------------------------------------------------------------


def run_record(arguments):
    """The run must have passed, on the files that are handed off now."""
    report = read_report(arguments.report)
    if report["verdict"] != "PASS":
        raise HandoffError(f"{arguments.report} gives {report['verdict']}, not PASS: "
                           f"no hand-off from a level that is not signed off")
    stale = []
    for name, digest in sorted(report["inputs"].items()):
        path = name
        if name.startswith("build/"):
            path = os.path.join(arguments.build, name[len("build/"):])
        if not os.path.isfile(path):
            stale.append(f"{path} (missing)")
        elif sha256(path) != digest:
            stale.append(path)
    if stale:
        raise HandoffError(f"the sign-off run in {os.path.dirname(arguments.report)} read other "
                           f"contents of:\n  " + "\n  ".join(stale) + "\nrun 'make signoff' again")
    with open(arguments.out, "w") as stream:
        stream.write(f"{report['name']:<10} sign-off {report['version']}, verdict {report['verdict']}, "
                     f"{len(report['inputs'])} inputs as handed off ({arguments.report})\n")


# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

SLACK_ORDER = ["setup", "hold", "output_setup", "output_hold", "recovery", "removal", "pulse_width", "min_period"]
SLACK_TEXT = re.compile(r"^(-?[0-9.eE+-]+) ns \(at least [^)]*\)(?:, (.*))?$")


def timing_summary(arguments):
    report = read_report(arguments.report)
    items = check_items(report, arguments.report, "slack")
    table = {}
    kinds = []
    for name, item in items.items():
        parts = name.split("/")
        if len(parts) != 3:
            raise HandoffError(f"{arguments.report}: slack item '{name}' is not KIND/MODE/CORNER")
        kind, mode, corner = parts
        match = SLACK_TEXT.match(item["text"])
        if not match:
            raise HandoffError(f"{arguments.report}: cannot read slack item {name}: '{item['text']}'")
        if kind not in kinds:
            kinds.append(kind)
        table[(kind, mode, corner)] = (float(match.group(1)), item["status"], match.group(2) or "")
    kinds.sort(key=lambda kind: (SLACK_ORDER.index(kind) if kind in SLACK_ORDER else len(SLACK_ORDER), kind))
    for mode in arguments.modes:
        for corner in arguments.corners:
            for kind in ("setup", "hold"):
                if (kind, mode, corner) not in table:
                    raise HandoffError(f"{arguments.report} has no {kind} slack of {mode} at {corner}")

    lines = [f"{report['name']} worst slack in ps, by mode and corner, from the sign-off run "
             f"({arguments.report}, verdict {report['verdict']})", ""]
    header = f"{'mode':<6} {'corner':<6}" + "".join(f" {kind:>13}" for kind in kinds)
    lines += [header, "-" * len(header)]
    for mode in arguments.modes:
        for corner in arguments.corners:
            row = f"{mode:<6} {corner:<6}"
            for kind in kinds:
                entry = table.get((kind, mode, corner))
                row += f" {entry[0] * 1000:>13.1f}" if entry else f" {'-':>13}"
            lines.append(row)
    lines += ["", "Worst path of each check, and its status at sign-off", ""]
    for mode in arguments.modes:
        for corner in arguments.corners:
            for kind in kinds:
                entry = table.get((kind, mode, corner))
                if entry:
                    lines.append(f"{kind + '/' + mode + '/' + corner:<24} {entry[1]:<5} "
                                 f"{entry[0] * 1000:>9.1f} ps  {entry[2]}")
    notes = report["checks"]["slack"].get("notes", [])
    if notes:
        lines += ["", "Notes of the sign-off run"] + [f"  {note}" for note in notes]
    lines += ["", "The five worst paths of each path group are in timing/MODE_CORNER_setup.rpt and "
              "timing/MODE_CORNER_hold.rpt."]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# IR drop
# -----------------------------------------------------------------------------


def ir_summary(arguments):
    report = read_report(arguments.report)
    items = check_items(report, arguments.report, "ir")
    lines = [f"{report['name']} static IR drop per rail, from the sign-off run "
             f"({arguments.report}, verdict {report['verdict']})", ""]
    lines.append(f"{'rail':<5} {'status':<7} drop")
    for rail in arguments.rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise HandoffError(f"{arguments.report} has no drop of {rail}")
        lines.append(f"{rail:<5} {item['status']:<7} {item['text']}")
    notes = report["checks"]["ir"].get("notes", [])
    if notes:
        lines += ["", "Notes of the sign-off run"] + [f"  {note}" for note in notes]
    lines += ["", "Maps: ir/LEVEL_ir_RAIL.png, drawn from the run's ir/RAIL.voltage.csv. Each pixel takes the "
              "worst supply pin in it; grey pixels hold none, as over a macro."]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

SDC_SOURCE = re.compile(r"^\s*source\s+(.*?)\s*$")
SDC_BESIDE = re.compile(r"^\[file join \[file dirname \[info script\]\] (\S+)\]$")


def sdc_sources(arguments):
    """Each file that a handed-off SDC sources is handed off beside it or is
    named as outside the hand-off."""
    names = {os.path.basename(path) for path in arguments.files}
    lines = []
    for path in arguments.files:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                match = SDC_SOURCE.match(line)
                if not match:
                    continue
                target = match.group(1)
                beside = SDC_BESIDE.match(target)
                if beside and beside.group(1) in names:
                    lines.append(f"{os.path.basename(path)} sources {beside.group(1)}, handed off beside it")
                elif target in arguments.outside:
                    lines.append(f"{os.path.basename(path)} sources {target}, which is not handed off")
                else:
                    raise HandoffError(f"{path}:{number}: sources {target}, which is neither handed off "
                                       f"nor named as outside the hand-off")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------


def gds_cells(arguments):
    """Top cell, and every cell without layout with the cells that place it."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        raise HandoffError(f"{arguments.gds} has top cells {tops}, not {arguments.top}")
    empty = []
    for cell in layout.each_cell():
        if cell.is_empty() or cell.bbox().empty():
            parents = {}
            for instance in cell.each_parent_inst():
                parent = layout.cell(instance.parent_cell_index()).name
                parents[parent] = parents.get(parent, 0) + instance.inst().size()
            placed = ", ".join(f"{count} in {parent}" for parent, count in sorted(parents.items()))
            empty.append(f"{cell.name} ({placed})")
    unexpected = [entry for entry in empty if entry.split()[0] not in arguments.allow_empty]
    if unexpected:
        raise HandoffError(f"{arguments.gds}: cells without layout: {'; '.join(unexpected)}")
    with open(arguments.out, "w") as stream:
        stream.write(f"{os.path.basename(arguments.gds)}: top {arguments.top}, {layout.cells()} cells; "
                     f"without layout: {'; '.join(empty) if empty else 'none'}\n")


# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------


def manifest(arguments):
    with open(arguments.entries) as stream:
        words = stream.read().split()
    entries = []
    for word in words:
        fields = word.split("|")
        if len(fields) != 3:
            raise HandoffError(f"{arguments.entries}: cannot read '{word}'")
        entries.append(fields)
    if not entries:
        raise HandoffError(f"{arguments.entries} lists no files")

    faults = []
    rows = []
    for path, target, source in entries:
        if not os.path.isfile(path):
            faults.append(f"FAIL missing: {path}")
        elif os.path.getsize(path) == 0:
            faults.append(f"FAIL empty: {path}")
        else:
            rows.append((os.path.relpath(path, arguments.root), os.path.getsize(path), sha256(path), target, source))
    if faults:
        raise HandoffError("\n".join(faults))

    with open(arguments.notes) as stream:
        notes = stream.read().rstrip("\n")
    width = max(len(row[0]) for row in rows)
    target_width = max(len(row[3]) for row in rows)
    with open(arguments.out, "w") as stream:
        stream.write(notes + "\n\n")
        stream.write(f"{'file':<{width}} {'bytes':>11} {'sha256':<64} {'made by':<{target_width}} source\n")
        for name, size, digest, target, source in rows:
            stream.write(f"{name:<{width}} {size:>11} {digest} {target:<{target_width}} {source}\n")
    print(f"{arguments.out}: {len(rows)} files, {sum(row[1] for row in rows)} bytes")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("run")
    command.add_argument("--report", required=True)
    command.add_argument("--build", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("timing")
    command.add_argument("--report", required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("ir")
    command.add_argument("--report", required=True)
    command.add_argument("--rails", nargs="+", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("sdc")
    command.add_argument("--files", nargs="+", required=True)
    command.add_argument("--outside", nargs="*", default=[], help="sourced files that stay outside")
    command.add_argument("--out", required=True)

    command = commands.add_parser("gds")
    command.add_argument("--gds", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--allow-empty", nargs="*", default=[])
    command.add_argument("--out", required=True)

    command = commands.add_parser("manifest")
    command.add_argument("--entries", required=True, help="words of file|make target|source")
    command.add_argument("--notes", required=True)
    command.add_argument("--root", required=True)
    command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    action = {"run": run_record, "timing": timing_summary, "ir": ir_summary, "sdc": sdc_sources,
              "gds": gds_cells, "manifest": manifest}
    try:
        action[arguments.command](arguments)
    except (HandoffError, OSError) as error:
        print(f"handoff.py {arguments.command}: {error}", file=sys.stderr)
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
