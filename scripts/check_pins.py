#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_pins.py : LEF, Liberty and netlist ports of one block
# -----------------------------------------------------------------------------
"""Compares the pins of a block's views with those of its LEF abstract, bus
bits expanded: names and directions of the signal pins, and the names of the
supply pins. A netlist given with --netlist has signal ports only, one given
with --power-netlist has the supply ports too."""

import argparse
import os
import re
import sys

FAULTS_SHOWN = 40


class ViewError(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
LEF_SUPPLY_USES = {"POWER", "GROUND"}
LEF_MACRO_WORDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE",
                   "FIXEDMASK", "DENSITY"}
LEF_PIN_WORDS = {"SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                 "GROUNDSENSITIVITY", "CAPACITANCE"}


def read_lef(path, cell):
    """Returns {pin: direction} of the signal pins and the set of supply pins."""
    signals = {}
    supplies = set()
    state = "outside"
    pin = None
    found = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if state == "outside":
                if keyword == "MACRO" and len(words) > 1 and words[1] == cell:
                    state = "macro"
                    found = True
            elif state == "macro":
                if keyword == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                    state = "pin"
                elif keyword == "OBS":
                    state = "obs"
                elif keyword == "END" and len(words) > 1 and words[1] == cell:
                    state = "done"
                elif keyword not in LEF_MACRO_WORDS:
                    raise ViewError(f"{path}:{number}: cannot read '{line.strip()}'")
            elif state == "pin":
                if keyword == "DIRECTION":
                    if words[1] not in LEF_DIRECTIONS:
                        raise ViewError(f"{path}:{number}: direction {words[1]} of {pin['name']} is not known")
                    pin["direction"] = LEF_DIRECTIONS[words[1]]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "PORT":
                    state = "port"
                elif keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
                    if pin["use"] in LEF_SUPPLY_USES:
                        supplies.add(pin["name"])
                    elif pin["direction"] is None:
                        raise ViewError(f"{path}:{number}: pin {pin['name']} has no direction")
                    else:
                        signals[pin["name"]] = pin["direction"]
                    state = "macro"
                elif keyword not in LEF_PIN_WORDS and not keyword.startswith("ANTENNA"):
                    raise ViewError(f"{path}:{number}: cannot read '{line.strip()}'")
            elif state in ("port", "obs"):
                if words == ["END"]:
                    state = "pin" if state == "port" else "macro"
    if not found:
        raise ViewError(f"{path}: no MACRO {cell}")
    if state != "done":
        raise ViewError(f"{path}: MACRO {cell} has no END")
    return signals, supplies


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise ViewError(f"{path}: cannot read at offset {position}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    if position != len(text):
        raise ViewError(f"{path}: cannot read at offset {position}")
    return tokens


def parse_liberty(path):
    with open(path) as stream:
        tokens = liberty_tokens(stream.read(), path)
    root = Group("", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise ViewError(f"{path}: '}}' without a group")
            stack.pop()
            index += 1
            if index < count and tokens[index] == ";":
                index += 1
            continue
        if index + 1 >= count:
            raise ViewError(f"{path}: unexpected end after '{token}'")
        following = tokens[index + 1]
        if following == ":":
            end = index + 2
            while end < count and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end])
            index = end + 1 if end < count and tokens[end] == ";" else end
        elif following == "(":
            end = index + 2
            arguments = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(tokens[end])
                end += 1
            if end >= count:
                raise ViewError(f"{path}: '(' after '{token}' is not closed")
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 1
            else:
                index = end + 1 if end < count and tokens[end] == ";" else end
        else:
            raise ViewError(f"{path}: cannot read '{token} {following}'")
    if len(stack) != 1:
        raise ViewError(f"{path}: {len(stack) - 1} groups are not closed")
    return root


def bus_bits(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_liberty(path, cell):
    """Returns {pin: direction} of the signal pins and the set of pg_pins."""
    root = parse_liberty(path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    types = {}
    for group in library.children("type"):
        try:
            types[group.arguments[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
        except (KeyError, ValueError, IndexError):
            raise ViewError(f"{path}: type {group.arguments} has no bit_from and bit_to")
    cells = [group for group in library.children("cell") if group.arguments == [cell]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {cell}")
    signals = {}
    supplies = {group.arguments[0] for group in cells[0].children("pg_pin")}

    def add(name, direction, where):
        if direction not in ("input", "output", "inout", "internal"):
            raise ViewError(f"{path}: {where} {name} has direction '{direction}'")
        if direction != "internal":
            signals[name] = direction

    for group in cells[0].groups:
        if group.kind == "pin":
            for name in group.arguments:
                add(name, group.attributes.get("direction"), "pin")
        elif group.kind == "bus":
            name = group.arguments[0]
            bus_type = group.attributes.get("bus_type")
            if bus_type not in types:
                raise ViewError(f"{path}: bus {name} has no known bus_type")
            direction = group.attributes.get("direction")
            bits = bus_bits(name, *types[bus_type])
            for bit in bits:
                add(bit, direction, "bus")
            for member in group.children("pin"):
                for bit in member.arguments:
                    if bit not in bits:
                        raise ViewError(f"{path}: pin {bit} lies outside bus {name}")
                    add(bit, member.attributes.get("direction", direction), "pin")
        elif group.kind == "bundle":
            raise ViewError(f"{path}: bundle {group.arguments} is not read")
    return signals, supplies


# -----------------------------------------------------------------------------
# Verilog
# -----------------------------------------------------------------------------

VERILOG_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
VERILOG_NAME = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
VERILOG_RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")
VERILOG_DECLARATION = re.compile(r"^\s*(input|output|inout)\b(.*)$", re.S)


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path, cell):
    """Returns {port bit: direction} of a module."""
    with open(path) as stream:
        text = VERILOG_COMMENT.sub(" ", stream.read())
    header = re.search(r"\bmodule\s+" + re.escape(cell) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ViewError(f"{path}: no module {cell}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise ViewError(f"{path}: module {cell} has no endmodule")
    ports = {}
    order = []

    def declare(statement):
        match = VERILOG_DECLARATION.match(statement)
        if not match:
            return False
        direction, rest = match.groups()
        rest = re.sub(r"\b(wire|reg|logic|signed|unsigned|tri)\b", " ", rest)
        bits = None
        width = VERILOG_RANGE.search(rest)
        if width:
            bits = (int(width.group(1)), int(width.group(2)))
            rest = rest[:width.start()] + " " + rest[width.end():]
        if "[" in rest:
            raise ViewError(f"{path}: cannot read the range in '{statement.strip()}'")
        for item in rest.split(","):
            item = item.strip()
            if not item:
                continue
            if not VERILOG_NAME.fullmatch(item):
                raise ViewError(f"{path}: cannot read port '{item}'")
            name = plain_name(item)
            if name in ports:
                raise ViewError(f"{path}: port {name} is declared twice")
            ports[name] = (direction, bits)
        return True

    # ANSI header, or a list of names declared in the body
    header_text = header.group(2)
    if VERILOG_DECLARATION.match(header_text):
        current = ""
        for piece in header_text.split(","):
            if VERILOG_DECLARATION.match(piece):
                if current:
                    declare(current)
                current = piece
            else:
                current += "," + piece
        if current:
            declare(current)
        order = list(ports)
    else:
        order = [plain_name(name.strip()) for name in header_text.split(",") if name.strip()]
        for statement in text[header.end():end].split(";"):
            declare(statement)
    if not order:
        raise ViewError(f"{path}: module {cell} has no ports")
    signals = {}
    for name in order:
        if name not in ports:
            raise ViewError(f"{path}: port {name} has no direction")
        direction, bits = ports[name]
        for bit in (bus_bits(name, *bits) if bits else [name]):
            signals[bit] = direction
    extra = set(ports) - set(order)
    if extra:
        raise ViewError(f"{path}: {', '.join(sorted(extra))} declared but not in the port list")
    return signals


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------


def compare(reference, reference_name, other, other_name):
    faults = []
    for pin in sorted(set(reference) - set(other)):
        faults.append(f"FAIL missing: {pin} is in {reference_name} but not in {other_name}")
    for pin in sorted(set(other) - set(reference)):
        faults.append(f"FAIL missing: {pin} is in {other_name} but not in {reference_name}")
    for pin in sorted(set(reference) & set(other)):
        if reference[pin] != other[pin]:
            faults.append(f"FAIL direction: {pin} is {reference[pin]} in {reference_name} "
                          f"but {other[pin]} in {other_name}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--power-netlist", action="append", default=[])
    arguments = parser.parse_args()

    views = [arguments.lef] + arguments.liberty + arguments.netlist + arguments.power_netlist
    try:
        for path in views:
            if not os.path.isfile(path):
                raise ViewError(f"{path} does not exist")
            if os.path.getsize(path) == 0:
                raise ViewError(f"{path} is empty")
        lef_signals, lef_supplies = read_lef(arguments.lef, arguments.cell)
        if not lef_signals:
            raise ViewError(f"{arguments.lef}: {arguments.cell} has no signal pins")
        lef_name = os.path.basename(arguments.lef)
        faults = []
        for path in arguments.liberty:
            signals, supplies = read_liberty(path, arguments.cell)
            name = os.path.basename(path)
            faults += compare(lef_signals, lef_name, signals, name)
            faults += [fault.replace("FAIL missing", "FAIL supply")
                       for fault in compare(dict.fromkeys(lef_supplies, "supply"), lef_name,
                                            dict.fromkeys(supplies, "supply"), f"{name} (pg_pin)")]
        for path in arguments.netlist:
            faults += compare(lef_signals, lef_name, read_verilog(path, arguments.cell), os.path.basename(path))
        power_ports = dict(lef_signals, **dict.fromkeys(lef_supplies, "inout"))
        for path in arguments.power_netlist:
            faults += compare(power_ports, lef_name, read_verilog(path, arguments.cell), os.path.basename(path))
    except (ViewError, OSError, UnicodeDecodeError) as error:
        print(f"ERROR {arguments.cell}: {error}")
        return 2

    for fault in faults[:FAULTS_SHOWN]:
        print(fault)
    if len(faults) > FAULTS_SHOWN:
        print(f"... and {len(faults) - FAULTS_SHOWN} more")
    if faults:
        print(f"FAIL {arguments.cell}: {len(faults)} pin faults in {len(views)} views")
        return 1
    print(f"PASS {arguments.cell}: {len(lef_signals)} signal bits and {len(lef_supplies)} supply pins "
          f"agree in {len(views)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
