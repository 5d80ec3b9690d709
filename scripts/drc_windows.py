#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_windows.py : die windows checked by sign-off DRC runs
# -----------------------------------------------------------------------------

import argparse
import json
import math
import multiprocessing
import os
import re
import sys
from collections import defaultdict

import klayout.db as db

# -----------------------------------------------------------------------------
# Window grid
# -----------------------------------------------------------------------------

# Sign-off splits the die evenly into as many columns and rows as 10 um
# windows need, and draws each with a halo. The halo was read off the window
# GDS files: the routing shapes of an inner window end 0.6 um outside its box.
WINDOW_UM = 10.0
HALO_UM = 0.6
EDGE_TOLERANCE_UM = 0.1

# Wires and vias from M2 up. Cell layers and M1 are left out, because some
# windows carry a whole tap cell from outside the halo (one lies 5 um away).
ROUTING_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}

WINDOW_NAME = re.compile(r"^window(\d+)\.gds$")
RAN_ON = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
MARKER = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")


class RunError(Exception):
    pass


def fail(message):
    raise RunError(message)


# -----------------------------------------------------------------------------
# Run files
# -----------------------------------------------------------------------------


def read_die(def_file):
    if not os.path.isfile(def_file):
        fail(f"{def_file}: missing, the die size is unknown")
    design = units = area = None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                area = [int(word) for word in words if word.lstrip("-").isdigit()]
            elif words[:1] == ["COMPONENTS"]:
                break
    if design is None or units is None or area is None or len(area) != 4:
        fail(f"{def_file}: no DESIGN, UNITS or two-corner DIEAREA before COMPONENTS")
    x0, y0, x1, y1 = (value / units for value in area)
    return design, x1 - x0, y1 - y0, (x0, y0)


def read_ran_on(report_file):
    if not os.path.isfile(report_file):
        fail(f"{report_file}: missing, so the run did not finish")
    with open(report_file) as handle:
        report = json.load(handle)
    notes = report.get("checks", {}).get("drc", {}).get("notes", [])
    for note in notes:
        match = RAN_ON.search(note)
        if match:
            return int(match.group(1)), int(match.group(2))
    fail(f"{report_file}: the drc check has no note of the windows it ran on")


def read_markers(violations_file):
    if not os.path.isfile(violations_file):
        fail(f"{violations_file}: missing")
    markers = []
    with open(violations_file) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = MARKER.match(line.strip())
            if not match:
                fail(f"{violations_file}:{number}: cannot parse '{line.strip()}'")
            rule = match.group(1)
            box = tuple(round(float(value), 4) for value in match.group(2, 3, 4, 5))
            markers.append((rule, box))
    return markers


def window_files(drc_dir):
    """Window numbers, each with a finished deck log naming its GDS."""
    numbers = sorted(int(match.group(1)) for match in
                     (WINDOW_NAME.match(name) for name in os.listdir(drc_dir)) if match)
    if not numbers:
        fail(f"{drc_dir}: no window*.gds, the window count cannot be determined")
    if numbers != list(range(len(numbers))):
        missing = sorted(set(range(numbers[-1] + 1)) - set(numbers))
        fail(f"{drc_dir}: window numbers are not 0 to {len(numbers) - 1}, missing {missing[:10]}")

    top_cells = set()
    for number in numbers:
        stem = os.path.join(drc_dir, f"window{number}")
        for suffix in (".log.cmd", ".log", ".lyrdb"):
            if not os.path.isfile(stem + suffix) or os.path.getsize(stem + suffix) == 0:
                fail(f"{stem}{suffix}: missing or empty, so window {number} was not checked")
        with open(stem + ".log.cmd") as handle:
            command = handle.read()
        input_match = re.search(r"input=(\S+)", command)
        if not input_match or os.path.basename(input_match.group(1)) != f"window{number}.gds":
            fail(f"{stem}.log.cmd: the deck was not run on window{number}.gds")
        top_match = re.search(r"top_cell=(\S+)", command)
        if not top_match:
            fail(f"{stem}.log.cmd: no top_cell")
        top_cells.add(top_match.group(1))
        with open(stem + ".log") as handle:
            if "DECK FINISHED" not in handle.read():
                fail(f"{stem}.log: the deck did not finish")
    if len(top_cells) != 1:
        fail(f"{drc_dir}: windows name several top cells {sorted(top_cells)}")
    return numbers, top_cells.pop()


# -----------------------------------------------------------------------------
# Window boxes
# -----------------------------------------------------------------------------


def routing_extent(gds_file):
    """Inner bound of the routing shapes: least right and top, greatest left
    and bottom edge. Every such shape touches the window, so these edges lie
    just inside its box."""
    layout = db.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        return gds_file, None, f"cannot be read ({str(error).splitlines()[0]})"
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        return gds_file, None, f"has {len(tops)} top cells"
    top = layout.cell(tops[0])

    left = bottom = math.inf
    right = top_edge = -math.inf
    count = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer not in ROUTING_LAYERS or info.datatype != 0:
            continue
        shapes = top.begin_shapes_rec(layer_index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            left = min(left, box.right)
            bottom = min(bottom, box.top)
            right = max(right, box.left)
            top_edge = max(top_edge, box.bottom)
            count += 1
            shapes.next()
    if count == 0:
        return gds_file, None, "has no routing shapes"
    unit = layout.dbu
    return gds_file, (left * unit, bottom * unit, right * unit, top_edge * unit), None


def place_on_axis(low, high, pitch, count):
    """Column or row of a window from its extent on one axis. Either edge may
    fall short where the window holds few wires or meets the die edge, so one
    matching edge is enough if the extent fits inside that window."""
    from_low = round((low + HALO_UM) / pitch)
    from_high = round((high - HALO_UM) / pitch) - 1
    low_fits = abs(low - (from_low * pitch - HALO_UM)) <= EDGE_TOLERANCE_UM
    high_fits = abs(high - ((from_high + 1) * pitch + HALO_UM)) <= EDGE_TOLERANCE_UM

    if low_fits and high_fits and from_low != from_high:
        return None
    if low_fits or high_fits:
        index = from_low if low_fits else from_high
    else:
        # Neither edge reaches the halo's edge: the one window whose box and
        # halo hold the whole extent, if there is exactly one
        holding = [index for index in range(count)
                   if low >= index * pitch - HALO_UM - EDGE_TOLERANCE_UM
                   and high <= (index + 1) * pitch + HALO_UM + EDGE_TOLERANCE_UM]
        if len(holding) != 1:
            return None
        index = holding[0]
    if not 0 <= index < count:
        return None
    if low < index * pitch - HALO_UM - EDGE_TOLERANCE_UM:
        return None
    if high > (index + 1) * pitch + HALO_UM + EDGE_TOLERANCE_UM:
        return None
    return index


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------


def read_run(folder, jobs):
    drc_dir = folder
    if os.path.isdir(os.path.join(folder, "drc")):
        drc_dir = os.path.join(folder, "drc")
    if not os.path.isdir(drc_dir):
        fail(f"{folder}: not a folder")
    drc_dir = os.path.abspath(drc_dir)
    run_dir = os.path.dirname(drc_dir)

    numbers, top_cell = window_files(drc_dir)
    design, width, height, origin = read_die(os.path.join(run_dir, "layout", "final.def"))
    if design != top_cell:
        fail(f"{drc_dir}: the deck ran on {top_cell}, the DEF holds {design}")
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    ran, total = read_ran_on(os.path.join(run_dir, "report.json"))
    if ran != len(numbers) or total != columns * rows:
        fail(f"{run_dir}: the run says {ran} of {total} windows, its files give "
             f"{len(numbers)} of {columns} x {rows}")
    markers = read_markers(os.path.join(drc_dir, "violations.txt"))

    # Window boxes
    gds_files = [os.path.join(drc_dir, f"window{number}.gds") for number in numbers]
    with multiprocessing.Pool(jobs) as pool:
        extents = pool.map(routing_extent, gds_files)
    pitch_x, pitch_y = width / columns, height / rows
    windows = {}
    for number, (gds_file, extent, problem) in zip(numbers, extents):
        if problem:
            fail(f"{gds_file}: {problem}")
        left, bottom, right, top = (value - offset for value, offset in
                                    zip(extent, origin + origin))
        column = place_on_axis(left, right, pitch_x, columns)
        row = place_on_axis(bottom, top, pitch_y, rows)
        if column is None or row is None:
            fail(f"{gds_file}: routing extent ({left:.3f} {bottom:.3f} {right:.3f} {top:.3f}) "
                 f"fits no window of the {columns} x {rows} grid")
        if (column, row) in windows.values():
            fail(f"{gds_file}: window ({column},{row}) is drawn twice in one run")
        windows[number] = (column, row)

    return {
        "folder": drc_dir, "design": design, "width": width, "height": height, "origin": origin,
        "columns": columns, "rows": rows, "windows": windows, "markers": markers,
    }


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------


def window_box(run, column, row):
    pitch_x = run["width"] / run["columns"]
    pitch_y = run["height"] / run["rows"]
    x0, y0 = run["origin"]
    return (x0 + column * pitch_x, y0 + row * pitch_y,
            x0 + (column + 1) * pitch_x, y0 + (row + 1) * pitch_y)


def print_report(runs):
    print(f"{'run':<4} {'design':<10} {'die (um)':<20} {'windows':>8} {'checked':>8}  folder")
    for label, run in enumerate(runs, 1):
        die = f"{run['width']:.3f} x {run['height']:.3f}"
        total = run["columns"] * run["rows"]
        print(f"{label:<4} {run['design']:<10} {die:<20} {total:>8} {len(run['windows']):>8}  {run['folder']}")

    # Runs of one die
    groups = defaultdict(list)
    for label, run in enumerate(runs, 1):
        groups[(run["design"], run["width"], run["height"])].append((label, run))

    for (design, width, height), members in groups.items():
        first = members[0][1]
        total = first["columns"] * first["rows"]
        pitch_x, pitch_y = width / first["columns"], height / first["rows"]
        covered = defaultdict(list)
        for label, run in members:
            for number, place in run["windows"].items():
                covered[place].append(f"{label}:window{number}")

        print()
        print(f"{design}: die {width:.3f} x {height:.3f} um, {first['columns']} x {first['rows']} windows "
              f"of {pitch_x:.4f} x {pitch_y:.4f} um, halo {HALO_UM} um")
        print(f"{design}: union of runs {','.join(str(label) for label, _ in members)}: "
              f"{len(covered)} of {total} windows, {100.0 * len(covered) / total:.1f}% of the die")

        print(f"\n{'column':>6} {'row':>4}  {'box (um)':<36} checked by run:file")
        for column, row in sorted(covered, key=lambda place: (place[1], place[0])):
            box = " ".join(f"{value:8.3f}" for value in window_box(first, column, row))
            print(f"{column:>6} {row:>4}  {box:<36} {' '.join(covered[(column, row)])}")

        # Markers, one line each over all runs of this die
        reported = defaultdict(list)
        for label, run in members:
            for marker in run["markers"]:
                if label not in reported[marker]:
                    reported[marker].append(label)
        rules = defaultdict(int)
        for rule, _ in reported:
            rules[rule] += 1
        print(f"\n{design}: {len(reported)} distinct markers in {len(rules)} rules")
        for rule in sorted(rules):
            print(f"  {rule:<20} {rules[rule]:>8}")
        print(f"\n{'rule':<20} {'x0':>10} {'y0':>10} {'x1':>10} {'y1':>10}  runs")
        for (rule, box), labels in sorted(reported.items(), key=lambda item: (item[0][0], item[0][1][1], item[0][1][0])):
            place = " ".join(f"{value:>10.4f}" for value in box)
            print(f"{rule:<20} {place}  {','.join(str(label) for label in labels)}")


def main():
    parser = argparse.ArgumentParser(description="Windows of the die that sign-off DRC runs checked.")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs (or the run folders)")
    parser.add_argument("--jobs", type=int, default=2, help="window files read at once")
    arguments = parser.parse_args()

    runs = []
    try:
        for folder in arguments.folders:
            runs.append(read_run(folder, arguments.jobs))
    except (RunError, OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    print_report(runs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
