#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# netlist_bench.py : testbench runs on the routed slice and bank netlists
# -----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from xcheck import cells_used, read_cell_models, write_cell_wrappers

# The verdict rule of the bench's own runs: the last line, the simulator's
# report lines aside, is BENCH PASS and no line reports an error
ERROR_LINE = re.compile(r"BENCH FAIL|^ERROR|%Error|Assertion failed|ProcAssertFail", re.M)


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def check_netlist(path, module):
    if not Path(path).is_file():
        fail(f"netlist {path} not found")
    if not re.search(rf"^\s*module\s+{module}\b", Path(path).read_text(errors="replace"), re.M):
        fail(f"{path} holds no module {module}")


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

# The simulator runs in a process group of its own, so that a time-out ends
# its compile jobs too.
def simulate(command, log, limit):
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(shlex.split(command), stdout=stream, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            status = process.wait(timeout=limit)
            ending = f"exit status {status}" if status else ""
        except OSError as error:
            ending = f"simulator did not start: {error}"
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            ending = f"time-out after {limit} s"
    if ending:
        with open(log, "a") as stream:
            stream.write(f"{ending}\n")
    return int((time.monotonic() - start) * 1000)


def judge(log):
    path = Path(log)
    if not path.is_file():
        return False, ["no log"]
    lines = path.read_text(errors="replace").splitlines()
    closing = [line for line in lines if line.strip() and not line.startswith("- ")]
    errors = [line for line in lines if ERROR_LINE.search(line)]
    passed = bool(closing) and closing[-1] == "BENCH PASS" and not errors
    if not closing:
        errors.append("empty log")
    elif closing[-1] != "BENCH PASS" and not ERROR_LINE.search(closing[-1]):
        errors.append(f"last line: {closing[-1]}")
    return passed, errors


def main():
    parser = argparse.ArgumentParser(description="Testbench runs on the routed slice with routed banks")
    parser.add_argument("--netlist", required=True, help="routed slice netlist")
    parser.add_argument("--bank-netlist", required=True, help="routed bank netlist")
    parser.add_argument("--cell-models", nargs="+", required=True, help="the kit's cell model files")
    parser.add_argument("--bench-files", nargs="+", required=True, help="bench, models and packages")
    parser.add_argument("--runs", nargs="+", required=True, help="plusargs of each run, joined by commas")
    parser.add_argument("--simulate", required=True, help="command with {top} and {files}")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--period-ns", default="1.111")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--time-limit", type=int, default=900, help="seconds per run")
    arguments = parser.parse_args()

    # Inputs
    check_netlist(arguments.netlist, "sf_slice")
    check_netlist(arguments.bank_netlist, "sf_bank")
    netlists = [arguments.netlist, arguments.bank_netlist]
    for file in arguments.bench_files + arguments.cell_models:
        if not Path(file).is_file():
            fail(f"{file} not found")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    write_cell_wrappers(out / "cell_wrappers.v", cells_used(netlists), read_cell_models(arguments.cell_models))
    files = arguments.bench_files + arguments.cell_models + [str(out / "cell_wrappers.v")] + netlists
    (out / "files.f").write_text("\n".join(files) + "\n")

    # Runs
    print(f"Bench on {arguments.netlist} with bank {arguments.bank_netlist}")
    base = arguments.simulate.replace("{top}", "sf_tb").replace("{files}", str(out / "files.f"))
    jobs = []
    for run in arguments.runs:
        plusargs = " ".join(f"+{word}" for word in run.split(","))
        log = out / f"{run}.log"
        log.unlink(missing_ok=True)
        jobs.append((run, log, f"{base} {plusargs} +period_ns={arguments.period_ns}"))

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        took = list(pool.map(lambda job: simulate(job[2], job[1], arguments.time_limit), jobs))

    # Verdicts
    failed = 0
    for (run, log, _), milliseconds in zip(jobs, took):
        passed, errors = judge(log)
        print(f"{'PASS' if passed else 'FAIL'}  {run:<12} {milliseconds:>8} ms  {log}")
        for line in errors[:8]:
            print(f"      {line}")
        if len(errors) > 8:
            print(f"      ... {len(errors) - 8} more")
        failed += not passed
    print(f"{len(jobs) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
