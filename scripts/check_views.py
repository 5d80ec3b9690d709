#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py : Liberty view arcs against the level's own timing
# -----------------------------------------------------------------------------

import argparse
import bisect
import csv
import os
import re
import sys

RELATIVE_BOUND = 0.02
ABSOLUTE_BOUND_PS = 1.0

# Check to timing type, early group and table
ARCS = {
    "clock_to_output":       ("rising_edge", False, "cell"),
    "early_clock_to_output": ("rising_edge", True, "cell"),
    "setup":                 ("setup_rising", False, "constraint"),
    "hold":                  ("hold_rising", False, "constraint"),
}


class ViewError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ViewError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
            return
        position = match.end()
        comment, string, punctuation, _, word = match.groups()
        if comment is not None or match.group(4) is not None:
            continue
        if string is not None:
            yield string[1:-1]
        elif punctuation is not None:
            yield punctuation
        elif word is not None:
            yield word


def read_liberty(path):
    with open(path) as stream:
        text = stream.read()
    if not text.strip():
        raise ViewError(f"{path} is empty")
    words = list(tokens(text, path))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
            index += 1
            continue
        if index + 1 >= len(words):
            raise ViewError(f"{path}: ends inside '{word}'")
        after = words[index + 1]
        if after == ":":
            value = words[index + 2]
            stack[-1].attributes[word] = value
            index += 3
            if index < len(words) and words[index] == ";":
                index += 1
        elif after == "(":
            close = words.index(")", index + 2)
            values = [item for item in words[index + 2:close] if item != ","]
            index = close + 1
            if index < len(words) and words[index] == "{":
                group = Group(word, values)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex.setdefault(word, []).append(values)
                if index < len(words) and words[index] == ";":
                    index += 1
        else:
            raise ViewError(f"{path}: cannot read '{word} {after}'")
    if len(stack) != 1:
        raise ViewError(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def numbers(values):
    found = []
    for value in values:
        for item in value.split(","):
            if item.strip():
                found.append(float(item))
    return found


class Table:
    def __init__(self, group, templates, path):
        template = templates.get(group.names[0] if group.names else "scalar")
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            index = group.complex.get(f"index_{axis}")
            if index is None and template is not None:
                index = template.complex.get(f"index_{axis}")
            if index is None:
                break
            variable = template.attributes.get(f"variable_{axis}") if template is not None else None
            self.variables.append(variable)
            self.indices.append(numbers(index[0]))
        if "values" not in group.complex:
            raise ViewError(f"{path}: table {group.kind} has no values")
        flat = numbers(group.complex["values"][0])
        if not self.indices:
            self.values = flat
        elif len(self.indices) == 1:
            self.values = flat
        else:
            columns = len(self.indices[1])
            self.values = [flat[row * columns:(row + 1) * columns] for row in range(len(self.indices[0]))]
        expected = 1
        for index in self.indices:
            expected *= len(index)
        if len(flat) != expected:
            raise ViewError(f"{path}: table {group.kind} has {len(flat)} values for {expected} points")

    def at(self, point):
        """Linear in each axis, as the timer reads a table."""
        if not self.indices:
            return self.values[0]
        coordinates = [point[variable] for variable in self.variables]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values, coordinates[0])
        row = [interpolate(self.indices[1], values, coordinates[1]) for values in self.values]
        return interpolate(self.indices[0], row, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class View:
    def __init__(self, path, cell_name):
        self.path = path
        library = read_liberty(path)
        time_unit = library.attributes.get("time_unit", "")
        if time_unit != "1ps":
            raise ViewError(f"{path}: time unit '{time_unit}', not 1ps")
        self.library = library.names[0] if library.names else "?"
        self.templates = {group.names[0]: group for group in library.children("lu_table_template")}
        cells = [cell for cell in library.children("cell") if cell.names and cell.names[0] == cell_name]
        if len(cells) != 1:
            raise ViewError(f"{path} has no cell {cell_name}")
        self.pins = {}
        for pin in cells[0].children("pin"):
            self.pins[pin.names[0]] = pin
        for bus in cells[0].children("bus"):
            for pin in bus.children("pin"):
                self.pins[pin.names[0]] = pin

    def timing(self, port, clock, timing_type, early):
        """The timing groups of a port to a clock of one type. The early
        clock-to-output groups carry an sdf_cond, the late ones none."""
        pin = self.pins.get(port)
        if pin is None:
            raise ViewError(f"{self.path}: no pin {port}")
        return [group for group in pin.children("timing")
                if group.attributes.get("related_pin") == clock
                and group.attributes.get("timing_type") == timing_type
                and ("sdf_cond" in group.attributes) == early]

    def figure(self, check, clock, port, edge, clock_slew, data_slew, load):
        point = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew,
                 "constrained_pin_transition": data_slew, "total_output_net_capacitance": load}
        if check not in ARCS:
            raise ViewError(f"unknown check {check}")
        timing_type, early, kind = ARCS[check]
        groups = self.timing(port, clock, timing_type, early)
        if len(groups) != 1:
            raise ViewError(f"{self.path}: {port} has {len(groups)} {check} arcs to {clock}, not one")
        table = f"{kind}_{edge}" if kind == "cell" else f"{edge}_{kind}"
        found = [group for group in groups[0].groups if group.kind == table]
        if len(found) != 1:
            raise ViewError(f"{self.path}: the {check} arc of {port} has no {table} table")
        return Table(found[0], self.templates, self.path).at(point)


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def read_reference(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise ViewError(f"{path} lists no paths")
    for number, row in enumerate(rows, 2):
        if None in row.values() or None in row:
            raise ViewError(f"{path}:{number}: cannot read the line")
    return rows


def compare(arguments):
    views = {}
    for entry in arguments.view:
        key, _, path = entry.partition("=")
        if not path:
            raise ViewError(f"--view takes MODE/CORNER=FILE, not '{entry}'")
        views[key] = View(path, arguments.cell)

    rows = []
    for reference in arguments.reference:
        rows += [(reference, row) for row in read_reference(reference)]

    derates = {"clock_to_output": arguments.late_derate, "early_clock_to_output": arguments.early_derate}
    failed = 0
    header = (f"{'mode':<6} {'corner':<6} {'clock':<5} {'check':<21} {'port':<16} {'edge':<5} {'view':>9} "
              f"{'derated':>9} {'timing':>9} {'diff':>8}  result")
    print(f"{arguments.cell}: view arcs against the timing of sign-off's parasitics, in ps "
          f"(bound {RELATIVE_BOUND:.0%} or {ABSOLUTE_BOUND_PS:g} ps; delay arcs derated by "
          f"{arguments.late_derate:g} late and {arguments.early_derate:g} early)")
    print(header)
    print("-" * len(header))
    for reference, row in rows:
        if row["level"] != arguments.cell:
            raise ViewError(f"{reference}: a path of {row['level']}, not {arguments.cell}")
        key = f"{row['mode']}/{row['corner']}"
        if key not in views:
            raise ViewError(f"no view of {key} given for {reference}")
        view = views[key].figure(row["check"], row["clock"], row["port"], row["edge"], arguments.clock_slew,
                                 arguments.data_slew, arguments.load)
        derated = view * derates.get(row["check"], 1.0)
        timing = float(row["figure_ps"])
        difference = derated - timing
        bound = max(ABSOLUTE_BOUND_PS, RELATIVE_BOUND * abs(timing))
        result = "ok" if abs(difference) <= bound else "FAIL"
        if result == "FAIL":
            failed += 1
        print(f"{row['mode']:<6} {row['corner']:<6} {row['clock']:<5} {row['check']:<21} {row['port']:<16} "
              f"{row['edge']:<5} {view:>9.2f} {derated:>9.2f} {timing:>9.2f} {difference:>+8.2f}  {result}")
    print()
    for key, view in sorted(views.items()):
        print(f"  {key}: {view.path} (library {view.library})")
    if failed:
        print(f"FAIL {arguments.cell}: {failed} of {len(rows)} paths outside the bound")
        return 1
    print(f"PASS {arguments.cell}: {len(rows)} paths within the bound")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--view", action="append", required=True, help="MODE/CORNER=LIBERTY")
    parser.add_argument("--reference", action="append", required=True, help="figures of port_timing.tcl")
    parser.add_argument("--clock-slew", type=float, default=0.0, help="ps at the clock pin")
    parser.add_argument("--data-slew", type=float, default=0.0, help="ps at an input pin")
    parser.add_argument("--load", type=float, default=10.0, help="fF on an output pin")
    parser.add_argument("--late-derate", type=float, required=True, help="the level's late derate of delays")
    parser.add_argument("--early-derate", type=float, required=True, help="the level's early derate of delays")
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except (ViewError, OSError, ValueError, KeyError) as error:
        print(f"ERROR {arguments.cell}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
