#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_windows.py : die windows checked by sign-off DRC runs
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import math
import multiprocessing
import os
import re
import sys
from collections import Counter, defaultdict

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
ROUTED_VIA = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*;?\s*$")

# -----------------------------------------------------------------------------
# Kinds of window
# -----------------------------------------------------------------------------

# A window takes every kind whose region it overlaps, and is counted under
# the first of them in this order
KINDS = ("sram", "strip", "edge", "logic", "partition")
KIND_TEXT = {
    "sram":      "over an SRAM macro",
    "strip":     "over a port register strip",
    "edge":      "in the first or last column or row",
    "logic":     "over own cell rows outside macros and strips",
    "partition": "inside a partition",
}

KIND_LETTER = {"sram": "r", "strip": "s", "edge": "e", "logic": "l", "partition": "p"}

# Overlaps thinner than this are taken as touching edges
OVERLAP_UM = 0.01

# Cells that carry no logic, by LEF class
NON_LOGIC_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP"}

# Stop rule of the seed runs: five further runs add under this share
STOP_RUNS = 5
STOP_SHARE = 0.02

# Orientations that keep a block's width along x, as mirror flags in x and y
MIRRORS = {"N": (False, False), "S": (True, True), "FN": (True, False), "FS": (False, True)}
ROTATED = {"E", "W", "FE", "FW"}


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


def read_report(report_file):
    if not os.path.isfile(report_file):
        fail(f"{report_file}: missing, so the run did not finish")
    with open(report_file) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("drc", {})
    for note in check.get("notes", []):
        match = RAN_ON.search(note)
        if match:
            result = {"status": check.get("status"), "seconds": check.get("seconds"),
                      "figures": {name: figure.get("value") for name, figure
                                  in check.get("figures", {}).items()},
                      "items": [f"{item.get('status')} {item.get('name')}" for item in check.get("items", [])],
                      "signoff": report.get("version")}
            return int(match.group(1)), int(match.group(2)), report.get("inputs", {}), result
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
# Floorplan
# -----------------------------------------------------------------------------


def read_macros(lef_files):
    """Class of every macro of the LEF files, and the width and height of
    the blocks among them."""
    classes = {}
    sizes = {}
    for lef_file in lef_files:
        if not os.path.isfile(lef_file):
            fail(f"{lef_file}: missing")
        macro = kind = size = origin = None
        with open(lef_file) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    macro, kind, size, origin = words[1], "", None, (0.0, 0.0)
                elif macro and words[:1] == ["CLASS"]:
                    kind = " ".join(words[1:])
                elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["ORIGIN"] and len(words) >= 3:
                    origin = (float(words[1]), float(words[2]))
                elif macro and words == ["END", macro]:
                    classes[macro] = kind
                    if kind.startswith("BLOCK"):
                        if size is None:
                            fail(f"{lef_file}: block {macro} has no SIZE")
                        if origin != (0.0, 0.0):
                            fail(f"{lef_file}: block {macro} has ORIGIN {origin}, not 0 0")
                        sizes[macro] = size
                    macro = None
    return classes, sizes


def overlap(first, second):
    """Common box of two boxes, or None where they only touch."""
    x0, y0 = max(first[0], second[0]), max(first[1], second[1])
    x1, y1 = min(first[2], second[2]), min(first[3], second[3])
    if x1 - x0 <= OVERLAP_UM or y1 - y0 <= OVERLAP_UM:
        return None
    return (x0, y0, x1, y1)


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3]
                   for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def read_floorplan(def_file, macros, partitions):
    """Die, core rows, placed blocks, logic cells and routed vias of a DEF. Faults
    that leave a window without a sure kind are collected, not raised, so
    that all of them are reported."""
    if not os.path.isfile(def_file):
        fail(f"{def_file}: missing")
    classes, sizes = macros
    problems = []
    design = units = die = None
    rows = []
    blocks = []
    cells = []
    vias = []
    statement = ""
    section = None
    components_read = False
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if section is None:
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif words[:1] == ["ROW"] and len(words) >= 12:
                    rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                 int(words[11])))
                elif words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                components_read |= section == "COMPONENTS"
                section = None
                continue

            # Vias of the routing, at the point that ends their line
            if section != "COMPONENTS":
                match = ROUTED_VIA.search(line)
                if match and match.group(3) not in ("RECT", "MASK", "VIRTUAL"):
                    vias.append((int(match.group(1)), int(match.group(2))))
                continue

            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            component, statement = statement.strip(), ""
            match = re.match(r"-\s+(\S+)\s+(\S+)", component)
            if not match:
                problems.append(f"{def_file}: cannot parse component '{component[:60]}'")
                continue
            name, master = match.groups()
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                              component)
            if not place:
                problems.append(f"{name} ({master}) is not placed")
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if master not in classes:
                problems.append(f"{name} ({master}): the master is in none of the LEF files")
            elif master in sizes:
                blocks.append((name, master, x, y, orient))
            elif master in partitions:
                problems.append(f"{name} ({master}): the partition is not a CLASS BLOCK")
            elif classes[master] not in NON_LOGIC_CLASSES:
                cells.append((x, y))

    if design is None or units is None or die is None or len(die) != 4:
        fail(f"{def_file}: no DESIGN, UNITS or two-corner DIEAREA before COMPONENTS")
    if not components_read:
        fail(f"{def_file}: no complete COMPONENTS section")
    if not rows:
        fail(f"{def_file}: no ROW, the core is unknown")
    die = tuple(value / units for value in die)

    # Core from the rows; a row is as high as the closest step between rows
    row_ys = sorted({row[1] for row in rows})
    steps = [high - low for low, high in zip(row_ys, row_ys[1:])]
    if not steps:
        fail(f"{def_file}: one row only, its height is unknown")
    core = (min(row[0] for row in rows) / units, row_ys[0] / units,
            max(row[0] + row[2] * row[4] for row in rows) / units, (row_ys[-1] + min(steps)) / units)

    placed = []
    for name, master, x, y, orient in blocks:
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        elif orient not in MIRRORS:
            problems.append(f"{name} ({master}): unknown orientation {orient}")
            continue
        kind = "partition" if master in partitions else "sram"
        if kind == "partition" and orient in ROTATED:
            problems.append(f"{name} ({master}): partition in orientation {orient}, its windows "
                            f"cannot be mapped onto the partition's own grid")
            continue
        box = (x / units, y / units, x / units + width, y / units + height)
        if box[0] < die[0] - 1e-6 or box[1] < die[1] - 1e-6 or box[2] > die[2] + 1e-6 \
                or box[3] > die[3] + 1e-6:
            problems.append(f"{name} ({master}): box {' '.join(f'{v:.3f}' for v in box)} "
                            f"reaches outside the die")
            continue
        placed.append({"name": name, "master": master, "kind": kind, "box": box,
                       "orient": orient, "size": sizes[master]})

    # Port register strips: the core rows south and north of every partition
    strips = []
    partition_boxes = [block["box"] for block in placed if block["kind"] == "partition"]
    if partition_boxes:
        south = min(box[1] for box in partition_boxes)
        north = max(box[3] for box in partition_boxes)
        for low, high in ((core[1], south), (north, core[3])):
            if high - low > OVERLAP_UM:
                strips.append((core[0], low, core[2], high))

    return {"file": def_file, "design": design, "die": die, "core": core, "blocks": placed,
            "strips": strips, "cells": [(x / units, y / units) for x, y in cells],
            "vias": [(x / units, y / units) for x, y in vias], "problems": problems}


def grid_of(floorplan):
    x0, y0, x1, y1 = floorplan["die"]
    columns = math.ceil((x1 - x0) / WINDOW_UM)
    rows = math.ceil((y1 - y0) / WINDOW_UM)
    return columns, rows, (x1 - x0) / columns, (y1 - y0) / rows


def grid_box(floorplan, column, row):
    columns, rows, pitch_x, pitch_y = grid_of(floorplan)
    x0, y0 = floorplan["die"][:2]
    return (x0 + column * pitch_x, y0 + row * pitch_y,
            x0 + (column + 1) * pitch_x, y0 + (row + 1) * pitch_y)


def classify(floorplan):
    """Kinds, first kind, the partition holding the whole window if any,
    logic cells and routed vias of every window of the grid."""
    columns, rows, pitch_x, pitch_y = grid_of(floorplan)
    x0, y0 = floorplan["die"][:2]
    cell_count = Counter()
    for x, y in floorplan["cells"]:
        column = min(max(int((x - x0) / pitch_x), 0), columns - 1)
        row = min(max(int((y - y0) / pitch_y), 0), rows - 1)
        cell_count[(column, row)] += 1
    via_count = Counter()
    for x, y in floorplan["vias"]:
        column = min(max(int((x - x0) / pitch_x), 0), columns - 1)
        row = min(max(int((y - y0) / pitch_y), 0), rows - 1)
        via_count[(column, row)] += 1

    windows = {}
    for row in range(rows):
        for column in range(columns):
            box = grid_box(floorplan, column, row)
            kinds = set()
            if column in (0, columns - 1) or row in (0, rows - 1):
                kinds.add("edge")
            covered = []
            inside = None
            for block in floorplan["blocks"]:
                common = overlap(box, block["box"])
                if common:
                    kinds.add(block["kind"])
                    covered.append(common)
                    if block["kind"] == "partition" and common == box:
                        inside = block
            for strip in floorplan["strips"]:
                common = overlap(box, strip)
                if common:
                    kinds.add("strip")
                    covered.append(common)
            in_core = overlap(box, floorplan["core"])
            if in_core:
                covered = [part for part in (overlap(in_core, common) for common in covered) if part]
                if (in_core[2] - in_core[0]) * (in_core[3] - in_core[1]) - union_area(covered) \
                        > OVERLAP_UM * WINDOW_UM:
                    kinds.add("logic")
            first = next(kind for kind in KINDS if kind in kinds) if kinds else None
            windows[(column, row)] = {"kinds": kinds, "first": first, "inside": inside,
                                      "cells": cell_count[(column, row)],
                                      "vias": via_count[(column, row)], "box": box}
    return windows


def partition_windows(block, box, partition_plan):
    """Windows of the partition's own grid under a box of the die above it."""
    width, height = block["size"]
    flip_x, flip_y = MIRRORS[block["orient"]]
    bx0, by0 = block["box"][:2]
    left, right = box[0] - bx0, box[2] - bx0
    bottom, top = box[1] - by0, box[3] - by0
    if flip_x:
        left, right = width - right, width - left
    if flip_y:
        bottom, top = height - top, height - bottom
    local = (left, bottom, right, top)

    columns, rows, pitch_x, pitch_y = grid_of(partition_plan)
    under = []
    for row in range(rows):
        for column in range(columns):
            if overlap(local, grid_box(partition_plan, column, row)):
                under.append((column, row))
    return local, under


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
    def_file = os.path.join(run_dir, "layout", "final.def")
    design, width, height, origin = read_die(def_file)
    if design != top_cell:
        fail(f"{drc_dir}: the deck ran on {top_cell}, the DEF holds {design}")
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    ran, total, inputs, result = read_report(os.path.join(run_dir, "report.json"))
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
        "folder": drc_dir, "name": os.path.basename(run_dir), "def": def_file, "design": design,
        "width": width, "height": height, "origin": origin, "columns": columns, "rows": rows,
        "windows": windows, "markers": markers, "inputs": inputs, "result": result,
        "rules": dict(sorted(Counter(rule for rule, _ in markers).items())),
    }


# -----------------------------------------------------------------------------
# Run records
# -----------------------------------------------------------------------------

# A record keeps what the count needs of one run, so that the union can be
# counted again once the run folders are gone: the run's name, die, grid,
# inputs with their digests, the drc check's result, its markers by rule, and
# the column and row of each window file
RECORD_KEYS = ("generated_by", "name", "design", "width", "height", "origin", "columns", "rows",
               "def", "inputs", "result", "rules", "windows")
RECORD_NOTE = ("written by scripts/drc_windows.py --record-dir from one sign-off DRC run folder; "
               "do not edit")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def def_input(inputs, where):
    """The one DEF among a run's inputs, by its path from the project's root"""
    names = [key for key in inputs if key.endswith(".def")]
    if len(names) != 1:
        fail(f"{where}: {len(names)} DEF inputs in its report, not one")
    return names[0]


def write_record(run, folder):
    name = def_input(run["inputs"], run["folder"])
    record = {
        "generated_by": RECORD_NOTE, "name": run["name"], "design": run["design"],
        "width": run["width"], "height": run["height"], "origin": list(run["origin"]),
        "columns": run["columns"], "rows": run["rows"], "def": name, "inputs": run["inputs"],
        "result": run["result"], "rules": run["rules"],
        "windows": {str(number): list(place) for number, place in sorted(run["windows"].items())},
    }
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, f"{run['name']}.json")
    with open(path, "w") as handle:
        text = json.dumps(record, indent=1)
        # One window to a line
        text = re.sub(r"\[\s+(-?[\d.]+),\s+(-?[\d.]+)\s+\]", r"[\1, \2]", text)
        handle.write(text + "\n")
    return path


def read_record(path):
    """A run from its record. The record's DEF must be at hand, with the
    digest that the run read, since the windows are classified on it."""
    try:
        with open(path) as handle:
            record = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path}: not a record ({error})")
    missing = [key for key in RECORD_KEYS if key not in record]
    if missing:
        fail(f"{path}: the record lacks {', '.join(missing)}")
    if not str(record["generated_by"]).startswith(RECORD_NOTE.split(" --")[0]):
        fail(f"{path}: not a record of this script")
    def_file = record["def"]
    if def_input(record["inputs"], path) != def_file:
        fail(f"{path}: its DEF {def_file} is not the DEF among its inputs")
    if not os.path.isfile(def_file):
        fail(f"{path}: {def_file} is missing, so the windows cannot be classified")
    if sha256(def_file) != record["inputs"][def_file]:
        fail(f"{path}: {def_file} is not the DEF {record['inputs'][def_file][:12]} that the run read")
    design, width, height, origin = read_die(def_file)
    columns, rows = record["columns"], record["rows"]
    if design != record["design"] or abs(width - record["width"]) > 1e-6 \
            or abs(height - record["height"]) > 1e-6 or list(origin) != list(record["origin"]) \
            or columns != math.ceil(width / WINDOW_UM) or rows != math.ceil(height / WINDOW_UM):
        fail(f"{path}: the die or grid of the record is not that of {def_file}")
    windows = {}
    for number, place in record["windows"].items():
        column, row = place
        if not (0 <= column < columns and 0 <= row < rows):
            fail(f"{path}: window {number} at ({column},{row}) lies outside the {columns} x {rows} grid")
        if (column, row) in windows.values():
            fail(f"{path}: window ({column},{row}) is drawn twice in one run")
        windows[int(number)] = (column, row)
    if sorted(windows) != list(range(len(windows))):
        fail(f"{path}: window numbers are not 0 to {len(windows) - 1}")
    return {
        "folder": path, "name": record["name"], "def": def_file, "design": design,
        "width": width, "height": height, "origin": origin, "columns": columns, "rows": rows,
        "windows": windows, "markers": None, "inputs": record["inputs"], "result": record["result"],
        "rules": record["rules"],
    }


def read_input(path, jobs):
    if path.endswith(".json"):
        return read_record(path)
    return read_run(path, jobs)


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%"


def print_kinds(design, grid, drawn, draws, runs_count, mean_drawn):
    """Windows of each kind, by first kind and by any kind"""
    total = len(grid)
    print(f"\n{design}: windows by kind (each under its first kind in the order "
          f"{', '.join(KINDS)}; 'any' counts every kind a window has)")
    print(f"{'kind':<10} {'windows':>8} {'drawn':>6} {'missed':>7} {'any':>5} {'drawn':>6} "
          f"{'missed':>7} {'draws/win':>10} {'cells/win':>10} {'vias/win':>9}  region")
    for kind in KINDS:
        first = [place for place, window in grid.items() if window["first"] == kind]
        touching = [place for place, window in grid.items() if kind in window["kinds"]]
        if not touching:
            continue
        first_drawn = sum(1 for place in first if place in drawn)
        touching_drawn = sum(1 for place in touching if place in drawn)
        mean_draws = sum(draws[place] for place in first) / len(first) if first else 0.0
        mean_cells = sum(grid[place]["cells"] for place in first) / len(first) if first else 0.0
        mean_vias = sum(grid[place]["vias"] for place in first) / len(first) if first else 0.0
        print(f"{kind:<10} {len(first):>8} {first_drawn:>6} {len(first) - first_drawn:>7} "
              f"{len(touching):>5} {touching_drawn:>6} {len(touching) - touching_drawn:>7} "
              f"{mean_draws:>10.2f} {mean_cells:>10.1f} {mean_vias:>9.1f}  {KIND_TEXT[kind]}")
    print(f"{'all':<10} {total:>8} {len(drawn):>6} {total - len(drawn):>7} {'':>5} {'':>6} {'':>7} "
          f"{runs_count * mean_drawn / total:>10.2f} "
          f"{sum(window['cells'] for window in grid.values()) / total:>10.1f} "
          f"{sum(window['vias'] for window in grid.values()) / total:>9.1f}")

    # Draws against the level's own routing in the window
    print(f"\n{design}: draws by the vias of {design}'s own routing in the window")
    print(f"{'vias':>12} {'windows':>8} {'draws/run':>10} {'missed':>7}  first kinds")
    bounds = [0, 25, 100, 400, 1600, 6400, math.inf]
    for low, high in zip(bounds, bounds[1:]):
        places = [place for place, window in grid.items() if low <= window["vias"] < high]
        if not places:
            continue
        rate = sum(draws[place] for place in places) / len(places) / runs_count
        kinds = Counter(grid[place]["first"] for place in places)
        label = f"{low}-{high - 1}" if high != math.inf else f"{low}-"
        print(f"{label:>12} {len(places):>8} {rate:>10.3f} {sum(1 for place in places if place not in drawn):>7}  "
              + ", ".join(f"{kind} {kinds[kind]}" for kind in KINDS if kinds[kind]))


def print_stop_rule(design, members, sizes, total, counted=""):
    """Judge the stop rule on the checked windows after each run"""
    limit = STOP_SHARE * total
    met = next((index for index in range(STOP_RUNS, len(sizes))
                if sizes[index] - sizes[index - STOP_RUNS] < limit), None)
    if len(sizes) <= STOP_RUNS:
        print(f"{design}: stop rule{counted} not judged: {len(sizes)} runs, it needs {STOP_RUNS + 1}")
    elif met is None:
        gained = sizes[-1] - sizes[-1 - STOP_RUNS]
        print(f"{design}: stop rule{counted} not met: the last {STOP_RUNS} runs added {gained} windows, "
              f"{percent(gained, total)}, limit {100 * STOP_SHARE:.0f}% ({limit:.1f} windows)")
    else:
        print(f"{design}: stop rule{counted} met at run {members[met][0]}: its last {STOP_RUNS} runs added "
              f"{sizes[met] - sizes[met - STOP_RUNS]} windows, under {limit:.1f}")


def print_draws(design, members, grid):
    """Union growth, the stop rule, and draws against a uniform draw"""
    total = len(grid)
    union = set()
    sizes = []
    print(f"\n{design}: runs in the order given")
    print(f"{'run':<4} {'name':<18} {'drawn':>6} {'new':>5} {'union':>6} {'share':>7} {'last five added':>16}")
    for label, run in members:
        places = set(run["windows"].values())
        new = places - union
        union |= places
        sizes.append(len(union))
        added = ""
        if len(sizes) > STOP_RUNS:
            gained = sizes[-1] - sizes[-1 - STOP_RUNS]
            added = f"{gained} ({percent(gained, total)})"
        print(f"{label:<4} {run['name']:<18} {len(places):>6} {len(new):>5} {len(union):>6} "
              f"{percent(len(union), total):>7} {added:>16}")

    print_stop_rule(design, members, sizes, total)

    # Each run draws n of N; drawn alike, a window is missed by all R runs
    # with probability (1 - n/N)^R
    draws = Counter()
    for _, run in members:
        for place in run["windows"].values():
            draws[place] += 1
    runs_count = len(members)
    mean_drawn = sum(len(run["windows"]) for _, run in members) / runs_count
    chance = mean_drawn / total
    histogram = Counter(draws[place] for place in grid)
    print(f"\n{design}: windows by times drawn in {runs_count} runs, against a uniform draw "
          f"of {mean_drawn:.0f} of {total}")
    print(f"{'times':>5} {'windows':>8} {'uniform':>8}")
    for times in range(runs_count + 1):
        expected = total * math.comb(runs_count, times) * chance ** times * (1 - chance) ** (runs_count - times)
        print(f"{times:>5} {histogram[times]:>8} {expected:>8.1f}")
    return union, draws, runs_count, mean_drawn


def print_credit(design, grid, drawn, credit, members):
    """Slice windows inside a partition, checked by the partition's own runs"""
    total = len(grid)
    for master, (partition_plan, partition_drawn, names) in credit.items():
        inside = {place: window for place, window in grid.items() if window["inside"]
                  and window["inside"]["master"] == master}
        creditable = {}
        for place, window in sorted(inside.items(), key=lambda item: (item[0][1], item[0][0])):
            local, under = partition_windows(window["inside"], window["box"], partition_plan)
            if under and all(part in partition_drawn for part in under):
                creditable[place] = (local, under)
        missed = {place: window for place, window in inside.items() if place not in drawn}
        credited = {place: creditable[place] for place in missed if place in creditable}
        print(f"\n{design}: windows inside one {master}, credited from the {master} runs "
              f"{', '.join(names)} where every {master} window under them was checked")
        print(f"  inside a {master}: {len(inside)}; drawn by {design} runs: {len(inside) - len(missed)}; "
              f"missed: {len(missed)}; of those credited: {len(credited)}")
        print(f"  union without credit: {len(drawn)} of {total} ({percent(len(drawn), total)}); "
              f"with credit: {len(drawn) + len(credited)} of {total} "
              f"({percent(len(drawn) + len(credited), total)})")
        by_kind = Counter(window["first"] for place, window in grid.items()
                          if place not in drawn and place not in credited)
        print(f"  missed after credit by first kind: "
              + ", ".join(f"{kind} {by_kind[kind]}" for kind in KINDS if by_kind[kind]))

        # The same union run by run, with the windows that the partition's
        # runs (all of them) cover counted as checked
        checked = set(creditable)
        sizes = []
        for _, run in members:
            checked |= set(run["windows"].values())
            sizes.append(len(checked))
        print(f"  checked with credit after each {design} run: " + ", ".join(str(size) for size in sizes))
        print_stop_rule(design, members, sizes, total, f" with the {master} credit")
        print(f"\n{'column':>6} {'row':>4}  {'instance':<10} {master + ' box (um)':<36} {master} windows")
        for (column, row), (local, under) in credited.items():
            box = " ".join(f"{value:8.3f}" for value in local)
            parts = " ".join(f"{part[0]},{part[1]}" for part in under)
            print(f"{column:>6} {row:>4}  {grid[(column, row)]['inside']['name']:<10} {box:<36} {parts}")


def print_report(runs, plans, credits, show_markers):
    print(f"{'run':<4} {'design':<10} {'die (um)':<20} {'windows':>8} {'checked':>8}  folder")
    for label, run in enumerate(runs, 1):
        die = f"{run['width']:.3f} x {run['height']:.3f}"
        total = run["columns"] * run["rows"]
        print(f"{label:<4} {run['design']:<10} {die:<20} {total:>8} {len(run['windows']):>8}  {run['folder']}")

    # Runs of one die
    groups = defaultdict(list)
    for label, run in enumerate(runs, 1):
        groups[run["design"]].append((label, run))

    for design, members in groups.items():
        first = members[0][1]
        plan = plans[design]
        grid = classify(plan)
        total = len(grid)
        pitch_x, pitch_y = first["width"] / first["columns"], first["height"] / first["rows"]
        covered = defaultdict(list)
        for label, run in members:
            for number, place in run["windows"].items():
                covered[place].append(f"{label}:window{number}")

        print()
        print(f"{design}: die {first['width']:.3f} x {first['height']:.3f} um, {first['columns']} x "
              f"{first['rows']} windows of {pitch_x:.4f} x {pitch_y:.4f} um, halo {HALO_UM} um")
        print(f"{design}: union of runs {','.join(str(label) for label, _ in members)}: "
              f"{len(covered)} of {total} windows, {percent(len(covered), total)} of the die")

        drawn, draws, runs_count, mean_drawn = print_draws(design, members, grid)
        print_kinds(design, grid, drawn, draws, runs_count, mean_drawn)
        print_credit(design, grid, drawn, credits.get(design, {}), members)

        print(f"\n{'column':>6} {'row':>4}  {'box (um)':<36} {'first':<9} {'kinds':<26} {'cells':>6} "
              f"{'vias':>6} {'draws':>5}  checked by run:file")
        for column, row in sorted(grid, key=lambda place: (place[1], place[0])):
            window = grid[(column, row)]
            box = " ".join(f"{value:8.3f}" for value in window["box"])
            kinds = ",".join(kind for kind in KINDS if kind in window["kinds"])
            print(f"{column:>6} {row:>4}  {box:<36} {window['first'] or '-':<9} {kinds:<26} "
                  f"{window['cells']:>6} {window['vias']:>6} {draws[(column, row)]:>5}  "
                  f"{' '.join(covered[(column, row)])}")

        # Markers, one line each over all runs of this die
        print(f"\n{design}: drc result and markers by rule of each run")
        for label, run in members:
            result = run["result"]
            print(f"  {label:<4} {run['name']:<18} {result.get('status')} "
                  f"({', '.join(result.get('items', []))}); "
                  + ", ".join(f"{rule} {count}" for rule, count in run["rules"].items()))
        reported = defaultdict(list)
        for label, run in members:
            for marker in run["markers"] or []:
                if label not in reported[marker]:
                    reported[marker].append(label)
        rules = defaultdict(int)
        for rule, _ in reported:
            rules[rule] += 1
        from_folders = [str(label) for label, run in members if run["markers"] is not None]
        print(f"\n{design}: {len(reported)} distinct markers in {len(rules)} rules, "
              f"over the runs read from their folders ({','.join(from_folders) or 'none'})")
        for rule in sorted(rules):
            print(f"  {rule:<20} {rules[rule]:>8}")
        if not show_markers:
            continue
        print(f"\n{'rule':<20} {'x0':>10} {'y0':>10} {'x1':>10} {'y1':>10}  runs")
        for (rule, box), labels in sorted(reported.items(), key=lambda item: (item[0][0], item[0][1][1], item[0][1][0])):
            place = " ".join(f"{value:>10.4f}" for value in box)
            print(f"{rule:<20} {place}  {','.join(str(label) for label in labels)}")


# -----------------------------------------------------------------------------
# Floorplans and credit of the runs
# -----------------------------------------------------------------------------


def floorplans(runs, macros, partitions):
    """One floorplan for each design, from the DEF of its first run; every
    other run of the design must have been made on the same DEF."""
    plans = {}
    for run in runs:
        design = run["design"]
        if design not in plans:
            plans[design] = read_floorplan(run["def"], macros, partitions)
        first = next(other for other in runs if other["design"] == design)
        digests = {key: value for key, value in run["inputs"].items() if key.endswith(".def")}
        if not digests:
            fail(f"{run['folder']}: its report names no DEF among its inputs")
        if digests != {key: value for key, value in first["inputs"].items() if key.endswith(".def")}:
            fail(f"{run['folder']}: made on another DEF than {first['folder']}")
    problems = [problem for plan in plans.values() for problem in plan["problems"]]
    if problems:
        fail("floorplan faults:\n" + "\n".join(f"FAIL {problem}" for problem in problems))
    return plans


def partition_credit(runs, plans, sizes):
    """For each design holding partitions that have runs of their own: the
    partition's floorplan and its union of checked windows. The partition
    runs must have checked the very GDS that the design's runs drew."""
    credits = defaultdict(dict)
    for design, plan in plans.items():
        for master in sorted({block["master"] for block in plan["blocks"]
                              if block["kind"] == "partition"}):
            if master not in plans:
                continue
            partition_runs = [run for run in runs if run["design"] == master]
            gds = {key: value for key, value in partition_runs[0]["inputs"].items()
                   if key.endswith(".gds")}
            if len(gds) != 1:
                fail(f"{partition_runs[0]['folder']}: {len(gds)} GDS inputs in its report, not one")
            key, digest = gds.popitem()
            for run in runs:
                if run["design"] in (design, master) and run["inputs"].get(key) != digest:
                    fail(f"{run['folder']}: {key} is not the GDS {digest[:12]} of "
                         f"{partition_runs[0]['folder']}, so no window can be credited")
            partition_die = plans[master]["die"]
            width, height = partition_die[2] - partition_die[0], partition_die[3] - partition_die[1]
            if partition_die[:2] != (0.0, 0.0) or abs(width - sizes[master][0]) > 1e-6 \
                    or abs(height - sizes[master][1]) > 1e-6:
                fail(f"{master}: its DEF die {partition_die} is not its LEF size {sizes[master]}")
            checked = {place for run in partition_runs for place in run["windows"].values()}
            credits[design][master] = (plans[master], checked, [run["name"] for run in partition_runs])
    return credits


def print_classification(plan):
    grid = classify(plan)
    columns, rows, pitch_x, pitch_y = grid_of(plan)
    print(f"{plan['design']}: {columns} x {rows} windows of {pitch_x:.4f} x {pitch_y:.4f} um")
    counts = Counter(window["first"] for window in grid.values())
    for kind in KINDS:
        touching = sum(1 for window in grid.values() if kind in window["kinds"])
        print(f"{kind:<10} {counts[kind]:>6} {touching:>6}  {KIND_TEXT[kind]}")
    for row in range(rows - 1, -1, -1):
        print(f"{row:>3} " + "".join(KIND_LETTER.get(grid[(column, row)]["first"], "-")
                                     for column in range(columns)))


def main():
    parser = argparse.ArgumentParser(description="Windows of the die that sign-off DRC runs checked.")
    parser.add_argument("folders", nargs="*",
                        help="drc folders of sign-off runs (or the run folders), or records of runs (.json)")
    parser.add_argument("--jobs", type=int, default=2, help="window files read at once")
    parser.add_argument("--lef", action="append", default=[], help="LEF file with sizes of blocks (repeated)")
    parser.add_argument("--partition", action="append", default=[],
                        help="master taken as a partition, besides the designs of the runs (repeated)")
    parser.add_argument("--classify", metavar="DEF", help="only classify the windows of this DEF")
    parser.add_argument("--markers", action="store_true", help="list every marker")
    parser.add_argument("--record-dir", metavar="DIR",
                        help="write a record of each run folder given into DIR, and count nothing")
    arguments = parser.parse_args()
    if not arguments.folders and not arguments.classify:
        parser.error("give run folders or --classify")

    try:
        macros = read_macros(arguments.lef)
        if arguments.classify:
            plan = read_floorplan(arguments.classify, macros, set(arguments.partition))
            for problem in plan["problems"]:
                print(f"FAIL {problem}")
            print_classification(plan)
            return 1 if plan["problems"] else 0

        if arguments.record_dir:
            for folder in arguments.folders:
                if folder.endswith(".json"):
                    fail(f"{folder}: a record is written from a run folder, not from a record")
                run = read_run(folder, arguments.jobs)
                print(f"{write_record(run, arguments.record_dir)}: {run['design']} {run['name']}, "
                      f"{len(run['windows'])} windows, drc {run['result']['status']}")
            return 0

        runs = [read_input(folder, arguments.jobs) for folder in arguments.folders]
        partitions = set(arguments.partition) | {run["design"] for run in runs}
        plans = floorplans(runs, macros, partitions)
        credits = partition_credit(runs, plans, macros[1])
    except (RunError, OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    print_report(runs, plans, credits, arguments.markers)
    return 0


if __name__ == "__main__":
    sys.exit(main())
