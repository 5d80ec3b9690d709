#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# signoff_summary.py : closing summary of make signoff
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

LEVELS = ("sf_bank", "sf_slice")
CHAINS = {"sf_bank": 8, "sf_slice": 39}
PENDING_LISTS = ("signoff/pending", "tb/pending")

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")
VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)\b")


class Step:
    def __init__(self, name, log, status):
        self.name   = name
        self.log    = log
        self.status = status
        self.lines  = [line for line in log.splitlines() if line.strip()] if log is not None else []

    def closings(self):
        return [CLOSING.match(line) for line in self.lines if CLOSING.match(line)]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Context:
    def __init__(self, build):
        self.build  = Path(build)
        self.hashes = {}

    def file_hash(self, relative):
        if relative not in self.hashes:
            path = self.build / Path(relative).relative_to("build")
            self.hashes[relative] = sha256(path) if path.is_file() else None
        return self.hashes[relative]


# -----------------------------------------------------------------------------
# Pending rows
# -----------------------------------------------------------------------------

def pending_rows(level):
    rows = []
    for listing in PENDING_LISTS:
        path = Path(listing)
        if not path.is_file():
            continue
        for line in path.read_text().splitlines():
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key = text.split()[0]
            if ":" in key and fnmatch.fnmatchcase(level, key.split(":")[0]):
                rows.append(f"{listing}: {text}")
    return rows


# -----------------------------------------------------------------------------
# Steps: each gives a pass and its key figure
# -----------------------------------------------------------------------------

def judge_rebuild(step, context):
    figures = []
    missing = []
    for level in LEVELS:
        digest = context.file_hash(f"build/{level}/final.gds")
        if digest:
            figures.append(f"{level} {digest[:12]}")
        else:
            missing.append(f"{level}/final.gds")
    if missing:
        return False, f"no {', '.join(missing)}"
    return step.status == 0, "GDS " + ", ".join(figures)


def judge_power_sources(step, context):
    path = context.build / "signoff" / "sf_slice.power.toml"
    if step.status != 0:
        return False, step.lines[-1] if step.lines else "no output"
    try:
        sources = tomllib.loads(path.read_text())["power"]["sources"]
        counts = {net: len(sources[net]) for net in ("VDD", "VSS")}
    except (OSError, ValueError, KeyError) as error:
        return False, f"cannot read {path}: {error!r}"
    return True, f"{counts['VDD']} VDD and {counts['VSS']} VSS feed points, as committed"


def judge_signoff(level):
    def judge(step, context):
        verdict = step.lines[-1] if step.lines else ""
        match = VERDICT.match(verdict)
        if not match:
            return False, "no verdict line"
        word = match.group(1)
        counted = re.search(r"(\d+) passed", verdict)
        figure = f"SIGNOFF {word}" + (f", {counted.group(1)} checks passed" if counted else "")
        if word == "OPEN":
            rows = pending_rows(level)
            figure += f", {len(rows)} pending rows"

        # The report must be of the layout that the own checks read
        report_path = context.build / "signoff" / level / "report.json"
        try:
            inputs = json.loads(report_path.read_text())["inputs"]
        except (OSError, ValueError, KeyError) as error:
            return False, f"{figure}; cannot read {report_path}: {error!r}"
        for name in (f"build/{level}/final.def", f"build/{level}/final.gds"):
            if inputs.get(name) != context.file_hash(name):
                return False, f"{figure}; the report's {name} is not the one in the build"
        return word == "PASS" and step.status == 0, figure
    return judge


def judge_flat(step, context):
    closings = step.closings()
    if not closings:
        return False, "no closing line"
    rows = [line.split() for line in step.lines
            if line.split()[:1] in (["func"], ["shift"], ["mbist"]) and len(line.split()) == 10]
    if not rows:
        return False, "no table rows"
    try:
        setup = min(float(row[2]) for row in rows)
        hold = min(float(row[4]) for row in rows)
        insertion = max(float(row[7]) for row in rows)
        skew = max(float(row[9]) for row in rows)
    except ValueError:
        return False, "cannot read the table"
    passed, failed = (int(value) for value in closings[-1].groups())
    figure = (f"{passed} passed, {failed} failed; setup {setup:+.1f} ps, hold {hold:+.1f} ps, "
              f"insertion up to {insertion:.1f} ps, skew up to {skew:.1f} ps")
    return step.status == 0 and failed == 0, figure


def judge_scan_flush(level):
    def judge(step, context):
        header = [re.match(rf"^Scan flush of {level}: (\S+), (\d+) shift cycles$", line) for line in step.lines]
        header = [match for match in header if match]
        closings = step.closings()
        if not header or not closings:
            return False, "no closing line"
        netlist, cycles = header[-1].groups()
        passed, failed = (int(value) for value in closings[-1].groups())
        figure = f"{passed} of {CHAINS[level]} chains, {cycles} shift cycles on {netlist}"
        routed = netlist == str(context.build / level / "final.v")
        if not routed:
            figure += ", not the routed netlist"
        return step.status == 0 and failed == 0 and passed == CHAINS[level] and routed, figure
    return judge


def judge_reset_x(level):
    def judge(step, context):
        results = {}
        subject = None
        banks = set()
        for line in step.lines:
            match = re.match(rf"^Four-state reset check of {level}: (\S+)(?: with bank (\S+))?", line)
            if match:
                subject = match.group(1)
                banks.add(match.group(2))
            match = CLOSING.match(line)
            if match and subject:
                results[subject] = tuple(int(value) for value in match.groups())
                subject = None
        netlist = str(context.build / level / "final.v")
        missing = [name for name in ("RTL", netlist) if name not in results]
        if missing:
            return False, f"no closing line for {' and '.join(missing)}"
        figure = ", ".join(f"{name} {passed} of {passed + failed}" for name, (passed, failed) in results.items())
        routed_bank = level != "sf_slice" or str(context.build / "sf_bank" / "final.v") in banks
        if not routed_bank:
            figure += ", not on the routed bank netlist"
        return step.status == 0 and routed_bank and all(failed == 0 for _, failed in results.values()), figure
    return judge


def judge_floorplan(level):
    def judge(step, context):
        closing = [re.match(rf"^(PASS|FAIL): {level} floorplan, (\d+) checks failed$", line) for line in step.lines]
        closing = [match for match in closing if match]
        if not closing:
            return False, "no closing line"
        items = {}
        for line in step.lines:
            match = re.match(r"^(PASS|FAIL) ([\w-]+):", line)
            if match:
                items[match.group(2)] = items.get(match.group(2), "PASS") if match.group(1) == "PASS" else "FAIL"
        failed = [name for name, word in items.items() if word == "FAIL"]
        figure = f"{len(items) - len(failed)} of {len(items)} items pass ({', '.join(items)})"
        if failed:
            figure += f"; failed: {', '.join(failed)}"
        return step.status == 0 and closing[-1].group(1) == "PASS", figure
    return judge


def judge_slvt(step, context):
    closings = step.closings()
    if not closings:
        return False, "no closing line"
    shares = [re.match(r"^(PASS|FAIL) (\S+): ([\d.]+) % SLVT", line) for line in step.lines]
    shares = [f"{Path(match.group(2)).parent.name} {match.group(3)} %" for match in shares if match]
    passed, failed = (int(value) for value in closings[-1].groups())
    return step.status == 0 and failed == 0, ", ".join(shares) + " of cells, limit 25 %"


def judge_ir(step, context):
    closings = step.closings()
    if not closings:
        return False, "no closing line"
    rails = [re.match(r"^(PASS|FAIL) (VDD|VSS) .*x 1\.25 = ([\d.]+) %", line) for line in step.lines]
    rails = [f"{match.group(2)} {match.group(3)} %" for match in rails if match]
    passed, failed = (int(value) for value in closings[-1].groups())
    figure = (", ".join(rails) or "no rail figures") + " at 1.25 x peak, limit 3.0 %"
    if failed:
        figure += f"; {failed} failed"
    return step.status == 0 and failed == 0, figure


def judge_netlist_bench(step, context):
    closings = step.closings()
    header = [re.match(r"^Bench on (\S+) with bank (\S+)$", line) for line in step.lines]
    header = [match for match in header if match]
    if not closings or not header:
        return False, "no closing line"
    runs = [re.match(r"^(PASS|FAIL)  (\S+)", line) for line in step.lines]
    runs = [f"{match.group(2)} {match.group(1)}" for match in runs if match]
    passed, failed = (int(value) for value in closings[-1].groups())
    netlist, bank = header[-1].groups()
    routed = netlist == str(context.build / "sf_slice" / "final.v") and bank == str(context.build / "sf_bank" / "final.v")
    figure = ", ".join(runs) + " on the routed netlists of both levels"
    if not routed:
        figure += ", not the routed netlists"
    return step.status == 0 and failed == 0 and passed > 0 and routed, figure


STEPS = [
    ("rebuild",             judge_rebuild),
    ("power-sources",       judge_power_sources),
    ("signoff-sf_bank",     judge_signoff("sf_bank")),
    ("signoff-sf_slice",    judge_signoff("sf_slice")),
    ("flat-timing",         judge_flat),
    ("scan-flush-sf_bank",  judge_scan_flush("sf_bank")),
    ("scan-flush-sf_slice", judge_scan_flush("sf_slice")),
    ("reset-x-sf_bank",     judge_reset_x("sf_bank")),
    ("reset-x-sf_slice",    judge_reset_x("sf_slice")),
    ("netlist-bench",       judge_netlist_bench),
    ("floorplan-sf_bank",   judge_floorplan("sf_bank")),
    ("floorplan-sf_slice",  judge_floorplan("sf_slice")),
    ("slvt",                judge_slvt),
    ("ir-combined",         judge_ir),
]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def read_step(folder, name):
    status_file = folder / f"{name}.status"
    log_file = folder / f"{name}.log"
    if not status_file.is_file():
        return None, "not run"
    try:
        status = int(status_file.read_text().strip())
    except ValueError:
        return None, f"cannot read {status_file}"
    if not log_file.is_file():
        return None, f"no {log_file}"
    return Step(name, log_file.read_text(errors="replace"), status), None


def main():
    parser = argparse.ArgumentParser(description="Closing summary of make signoff")
    parser.add_argument("--steps", required=True, help="folder of each step's log and exit status")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True, help="summary file")
    parser.add_argument("--record", action="store_true", help="the command rewrote runs/signoff.csv")
    arguments = parser.parse_args()

    folder = Path(arguments.steps)
    context = Context(arguments.build)
    lines = [f"Sign-off summary of {folder}"]
    failed = []
    verdicts = {}
    for name, judge in STEPS:
        step, problem = read_step(folder, name)
        if step is None:
            ok, figure = False, problem
        else:
            try:
                ok, figure = judge(step, context)
            except (OSError, ValueError, IndexError) as error:
                ok, figure = False, f"cannot judge: {error!r}"
            if step.status != 0:
                figure += f" (exit {step.status})"
            if name.startswith("signoff-"):
                verdicts[name.removeprefix("signoff-")] = step.lines[-1] if step.lines else ""
        lines.append(f"{'PASS' if ok else 'FAIL':<5} {name:<20} {figure}")
        if not ok:
            failed.append(name)

    # Verdict lines, with the rows that hold a level open
    lines.append("")
    for level in LEVELS:
        verdict = verdicts.get(level)
        if verdict is None:
            lines.append(f"{level}: no verdict, the command was not run")
        elif not VERDICT.match(verdict):
            lines.append(f"{level}: no verdict line, the run ended with '{verdict}'")
        else:
            lines.append(verdict)
            if verdict.startswith("SIGNOFF OPEN"):
                rows = pending_rows(level)
                lines += [f"  open: {row}" for row in rows] or ["  open: no pending row names this level"]
    if arguments.record:
        changed = subprocess.run(["git", "diff", "--quiet", "--", "runs/signoff.csv"]).returncode != 0
        lines.append("runs/signoff.csv was rewritten by the command and is to be committed" if changed
                     else "runs/signoff.csv is unchanged")

    if failed:
        lines.append(f"Sign-off FAIL: {len(failed)} of {len(STEPS)} steps failed ({', '.join(failed)})")
    else:
        lines.append(f"Sign-off PASS: all {len(STEPS)} steps passed, both levels SIGNOFF PASS")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
