#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_paths.py : two timers' port paths side by side
# -----------------------------------------------------------------------------

import argparse
import re
import sys

PIN_LINE = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
EDGE_LINE = re.compile(r"^\s*[-\d.]+\s+([-\d.]+)\s+clock \S+ \((?:rise|fall) edge\)")
ARRIVAL_LINE = re.compile(r"^\s*([-\d.]+)\s+data arrival time")
LIBRARY_LINE = re.compile(r"^\s*([-\d.]+)\s+[-\d.]+\s+library (setup|hold) time")


class ReportError(Exception):
    pass


class Path:
    def __init__(self, title):
        self.title = title
        self.check = title.split()[0]
        self.data = []
        self.clock = []
        self.edges = []
        self.arrival = None
        self.library = None

    def figure(self):
        """Setup: data arrival and setup time less the capture clock's
        arrival at the register. Hold: clock arrival and hold time less the
        data arrival. Both from the clock edge, as the view check takes them."""
        if self.arrival is None or self.library is None or not self.clock or len(self.edges) != 2:
            raise ReportError(f"{self.title}: the path is not complete")
        launch, capture = self.edges
        clock = self.clock[-1][4] - capture
        arrival = self.arrival - launch
        if self.check == "setup":
            return arrival - self.library - clock
        return clock + self.library - arrival


def read_report(path):
    paths = {}
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("=== "):
                current = Path(line[4:].strip())
                paths[current.title] = current
                continue
            if current is None:
                continue
            match = EDGE_LINE.match(line)
            if match:
                current.edges.append(float(match.group(1)))
                continue
            match = ARRIVAL_LINE.match(line)
            if match and current.arrival is None:
                current.arrival = float(match.group(1))
                continue
            match = LIBRARY_LINE.match(line)
            if match:
                current.library = float(match.group(1))
                continue
            match = PIN_LINE.match(line)
            if match:
                slew, delay, time, edge, pin, cell = match.groups()
                row = (pin, edge, float(slew), float(delay), float(time), cell)
                (current.data if current.arrival is None else current.clock).append(row)
    if not paths:
        raise ReportError(f"{path} holds no paths")
    return paths


def compare(first, second, names, threshold):
    print(f"{names[0]} (A) against {names[1]} (B), in ps; '<' marks a delay that differs by over {threshold:g} ps")
    for title, path in first.items():
        if title not in second:
            raise ReportError(f"{names[1]} has no path '{title}'")
        other = second[title]
        print()
        print(f"=== {title}")
        print(f"{'pin':<52} {'edge':<4} {'slew A':>8} {'slew B':>8} {'delay A':>8} {'delay B':>8} {'diff':>8}"
              f" {'time A':>9} {'time B':>9}  cell")
        first_difference = None
        for part in ("data", "clock"):
            rows = getattr(path, part)
            others = getattr(other, part)
            if [row[0] for row in rows] != [row[0] for row in others]:
                raise ReportError(f"{title}: the {part} paths pass different pins")
            for row, match in zip(rows, others):
                difference = row[3] - match[3]
                mark = "<" if abs(difference) > threshold else ""
                if mark and first_difference is None:
                    first_difference = (row, match)
                print(f"{row[0]:<52} {row[1]:<4} {row[2]:>8.3f} {match[2]:>8.3f} {row[3]:>8.3f} {match[3]:>8.3f}"
                      f" {difference:>+8.3f} {row[4]:>9.3f} {match[4]:>9.3f}  {row[5]}" + (f" {mark}" if mark else ""))
        print(f"library {path.check} time: {path.library:.3f} against {other.library:.3f}")
        figure, other_figure = path.figure(), other.figure()
        print(f"figure: {figure:.2f} against {other_figure:.2f} ({figure - other_figure:+.2f})")
        if first_difference is None:
            print("first difference: none")
        else:
            row, match = first_difference
            print(f"first difference: {row[0]} ({row[5]}), delay {row[3]:.3f} against {match[3]:.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="report of port_paths.tcl")
    parser.add_argument("second", help="report of port_paths.tcl")
    parser.add_argument("--names", nargs=2, default=["first", "second"])
    parser.add_argument("--threshold", type=float, default=0.1, help="ps")
    arguments = parser.parse_args()
    try:
        compare(read_report(arguments.first), read_report(arguments.second), arguments.names, arguments.threshold)
    except (ReportError, OSError) as error:
        print(f"ERROR: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
