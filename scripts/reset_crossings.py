#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_crossings.py : structural reset-domain crossing check of RTL
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import json
import re
import subprocess
import sys
import time
from collections import deque
from pathlib import Path

SYNCHRONIZER = "sf_reset_sync"
BLACK_BOXES  = ("sf_bank", "fakeram_256x64", "fakeregfile_128x64", "ICGx1_ASAP7_75t_L")

# The bench models give the black boxes their ports. Their bodies are not
# elaborated, so only the port lists count.
MODELS     = Path(__file__).resolve().parent.parent / "tb/models"
BOX_MODELS = [MODELS / name for name in ("sram_fault_pkg.sv", "fakeram_256x64.sv",
                                          "fakeregfile_128x64.sv", "ICGx1_ASAP7_75t_L.sv")]

X = None

SOURCE_LINE = re.compile(r"([^/|:]+):(\d+)")


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------

# No opt_dff and no synthesis: a synchronous reset stays a multiplexer in
# front of a plain $dff, so it is traced as logic. opt_expr -keepdc only
# folds constant selects, such as the tied reset of a synchronizer. With
# --keep-hierarchy, flatten -scopename leaves a $scopeinfo cell for each
# instance, which names its module.
def elaborate(rtl, top, out, yosys):
    package = rtl / "sf_pkg.sv"
    sources = [package] + sorted(path for path in rtl.glob("*.sv") if path != package)
    for path in [package] + BOX_MODELS:
        if not path.is_file():
            raise CannotRun(f"missing {path}")

    out.mkdir(parents=True, exist_ok=True)
    hierarchy = out / "hierarchy.json"
    flat = out / "flat.json"
    log = out / "yosys.log"
    for path in (hierarchy, flat, log):
        path.unlink(missing_ok=True)

    boxes = " ".join(f"--blackboxed-module {name}" for name in BLACK_BOXES)
    files = " ".join(str(path) for path in sources + BOX_MODELS)
    script = (f"read_slang -j 1 --keep-hierarchy --no-implicit-memories --ignore-assertions "
              f"--top {top} {boxes} {files}; "
              f"hierarchy -top {top}; proc; write_json {hierarchy}; "
              f"flatten -scopename; opt_expr -keepdc; opt_clean; write_json {flat}")
    try:
        result = subprocess.run([yosys, "-q", "-l", str(log), "-p", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise CannotRun(f"cannot start {yosys}: {error}")
    if result.returncode != 0 or not flat.is_file():
        tail = "\n".join(result.stdout.strip().splitlines()[-15:])
        raise CannotRun(f"yosys ended with exit status {result.returncode}, log {log}\n{tail}")

    try:
        return json.loads(hierarchy.read_text()), json.loads(flat.read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read the netlist: {error}")


# -----------------------------------------------------------------------------
# Three-valued logic
# -----------------------------------------------------------------------------

def parameter(cell, name):
    value = cell["parameters"].get(name)
    if value is None:
        raise CannotRun(f"cell {cell['name']} ({cell['type']}) has no parameter {name}")
    if isinstance(value, int):
        return value
    try:
        return int(value, 2)
    except ValueError:
        raise CannotRun(f"cell {cell['name']}: cannot read {name} = {value}")


def constant_bits(cell, name, width):
    value = cell["parameters"].get(name, "")
    if not isinstance(value, str) or len(value) != width:
        raise CannotRun(f"cell {cell['name']}: cannot read {name}")
    return [{"0": 0, "1": 1}.get(character, X) for character in reversed(value)]


def and3(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else X


def or3(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else X


def xor3(a, b):
    return X if a is X or b is X else a ^ b


def not3(a):
    return X if a is X else 1 - a


def any3(bits):
    if 1 in bits:
        return 1
    return 0 if all(bit == 0 for bit in bits) else X


def all3(bits):
    if 0 in bits:
        return 0
    return 1 if all(bit == 1 for bit in bits) else X


def parity3(bits):
    return X if X in bits else sum(bits) & 1


def merge(*words):
    return [word[0] if all(bit == word[0] for bit in word) else X for word in zip(*words)]


def choose(select, when_one, when_zero):
    if select == 1:
        return list(when_one)
    if select == 0:
        return list(when_zero)
    return merge(when_one, when_zero)


def extend(bits, width, signed):
    if len(bits) >= width:
        return list(bits[:width])
    fill = bits[-1] if signed and bits else 0
    return list(bits) + [fill] * (width - len(bits))


def to_int(bits, signed):
    if X in bits:
        return None
    value = sum(bit << index for index, bit in enumerate(bits))
    if signed and bits and bits[-1]:
        value -= 1 << len(bits)
    return value


def from_int(value, width):
    return [(value >> index) & 1 for index in range(width)]


def ripple(a, b, carry):
    total = []
    for x, y in zip(a, b):
        total.append(xor3(xor3(x, y), carry))
        carry = or3(and3(x, y), and3(carry, or3(x, y)))
    return total


def flag(value, width):
    return [value] + [0] * (width - 1)


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

BITWISE = {"$and": and3, "$or": or3, "$xor": xor3, "$xnor": lambda a, b: not3(xor3(a, b))}
REDUCE  = {"$reduce_and": all3, "$reduce_or": any3, "$reduce_bool": any3,
           "$reduce_xor": parity3, "$reduce_xnor": lambda bits: not3(parity3(bits))}
COMPARE = {"$lt": lambda a, b: a < b, "$le": lambda a, b: a <= b,
           "$gt": lambda a, b: a > b, "$ge": lambda a, b: a >= b}
SHIFT   = ("$shl", "$sshl", "$shr", "$sshr")
COMBINATIONAL = (set(BITWISE) | set(REDUCE) | set(COMPARE) | set(SHIFT)
                 | {"$not", "$pos", "$neg", "$logic_not", "$logic_and", "$logic_or", "$eq", "$ne",
                    "$eqx", "$nex", "$add", "$sub", "$mul", "$mux", "$pmux", "$bmux", "$demux", "$bwmux"})

# Data pins and control pins of each register type that proc writes
REGISTERS = {
    "$dff":    (("D",), ("CLK",)),
    "$adff":   (("D",), ("CLK", "ARST")),
    "$aldff":  (("D", "AD"), ("CLK", "ALOAD")),
    "$dffsr":  (("D", "SET", "CLR"), ("CLK",)),
    "$dlatch": (("D",), ("EN",)),
}


def evaluate(cell, get):
    """Output Y of a combinational cell, from get(port) of its inputs."""
    kind = cell["type"]
    width = parameter(cell, "Y_WIDTH") if kind not in ("$mux", "$pmux", "$bmux", "$demux", "$bwmux") \
        else parameter(cell, "WIDTH")

    if kind in ("$not", "$pos", "$neg"):
        a = extend(get("A"), width, parameter(cell, "A_SIGNED"))
        if kind == "$not":
            return [not3(bit) for bit in a]
        if kind == "$pos":
            return a
        return ripple([0] * width, [not3(bit) for bit in a], 1)

    if kind in BITWISE:
        signed = parameter(cell, "A_SIGNED") and parameter(cell, "B_SIGNED")
        a = extend(get("A"), width, signed)
        b = extend(get("B"), width, signed)
        return [BITWISE[kind](x, y) for x, y in zip(a, b)]

    if kind in REDUCE:
        return flag(REDUCE[kind](get("A")), width)

    if kind == "$logic_not":
        return flag(not3(any3(get("A"))), width)
    if kind == "$logic_and":
        return flag(and3(any3(get("A")), any3(get("B"))), width)
    if kind == "$logic_or":
        return flag(or3(any3(get("A")), any3(get("B"))), width)

    if kind in ("$eq", "$ne", "$eqx", "$nex"):
        signed = parameter(cell, "A_SIGNED") and parameter(cell, "B_SIGNED")
        size = max(len(get("A")), len(get("B")))
        pairs = list(zip(extend(get("A"), size, signed), extend(get("B"), size, signed)))
        if any(x is not X and y is not X and x != y for x, y in pairs):
            equal = 0
        elif all(x is not X and y is not X for x, y in pairs):
            equal = 1
        else:
            equal = X
        return flag(equal if kind in ("$eq", "$eqx") else not3(equal), width)

    if kind in COMPARE:
        signed = parameter(cell, "A_SIGNED") and parameter(cell, "B_SIGNED")
        a = to_int(get("A"), signed)
        b = to_int(get("B"), signed)
        return flag(X if a is None or b is None else int(COMPARE[kind](a, b)), width)

    if kind in ("$add", "$sub"):
        signed = parameter(cell, "A_SIGNED") and parameter(cell, "B_SIGNED")
        a = extend(get("A"), width, signed)
        b = extend(get("B"), width, signed)
        if kind == "$add":
            return ripple(a, b, 0)
        return ripple(a, [not3(bit) for bit in b], 1)

    if kind == "$mul":
        signed = parameter(cell, "A_SIGNED") and parameter(cell, "B_SIGNED")
        a = to_int(get("A"), signed)
        b = to_int(get("B"), signed)
        return [X] * width if a is None or b is None else from_int(a * b, width)

    if kind in SHIFT:
        signed = parameter(cell, "A_SIGNED")
        size = max(len(get("A")), width)
        a = extend(get("A"), size, signed)
        amount = to_int(get("B"), False)
        if X in a or amount is None:
            return [X] * width
        value = to_int(a, signed and kind == "$sshr")
        if kind in ("$shl", "$sshl"):
            return from_int(value << amount, width)
        return from_int(value >> amount, width)

    if kind == "$mux":
        return choose(get("S")[0], get("B"), get("A"))

    if kind == "$bwmux":
        return [choose(s, [y], [x])[0] for x, y, s in zip(get("A"), get("B"), get("S"))]

    if kind == "$pmux":
        select = get("S")
        b = get("B")
        words = [b[index * width:(index + 1) * width] for index, bit in enumerate(select) if bit != 0]
        if 1 not in select:
            words.append(get("A"))
        return merge(*words)

    if kind == "$bmux":
        a = get("A")
        words = [a[index * width:(index + 1) * width] for index in candidates(get("S"))]
        return merge(*words)

    if kind == "$demux":
        a = get("A")
        select = get("S")
        result = []
        for index in range(1 << len(select)):
            match = all3([not3(xor3(bit, (index >> position) & 1)) for position, bit in enumerate(select)])
            result += choose(match, a, [0] * width)
        return result

    raise CannotRun(f"cell {cell['name']}: no model for type {kind}")


def candidates(select):
    unknown = [position for position, bit in enumerate(select) if bit is X]
    if len(unknown) > 12:
        return range(1 << len(select))
    base = sum(bit << position for position, bit in enumerate(select) if bit is not X)
    return [base + sum(((choice >> number) & 1) << position for number, position in enumerate(unknown))
            for choice in range(1 << len(unknown))]


def active(value, polarity):
    return X if value is X else int(value == polarity)


def next_state(cell, get):
    """Value that a register takes at its next clock, from get(port)."""
    kind = cell["type"]
    width = parameter(cell, "WIDTH")
    if kind == "$dff":
        return get("D")
    if kind == "$adff":
        reset = active(get("ARST")[0], parameter(cell, "ARST_POLARITY"))
        return choose(reset, constant_bits(cell, "ARST_VALUE", width), get("D"))
    if kind == "$aldff":
        load = active(get("ALOAD")[0], parameter(cell, "ALOAD_POLARITY"))
        return choose(load, get("AD"), get("D"))
    if kind == "$dffsr":
        set_polarity = parameter(cell, "SET_POLARITY")
        clear_polarity = parameter(cell, "CLR_POLARITY")
        return [choose(active(clear, clear_polarity), [0], choose(active(bit_set, set_polarity), [1], [data]))[0]
                for data, bit_set, clear in zip(get("D"), get("SET"), get("CLR"))]
    if kind == "$dlatch":
        return choose(active(get("EN")[0], parameter(cell, "EN_POLARITY")), get("D"), [X] * width)
    raise CannotRun(f"cell {cell['name']}: no model for register type {kind}")


# Output bits of a combinational cell that one input bit can change
def affected(cell, port, index):
    kind = cell["type"]
    outputs = len(cell["connections"]["Y"])
    if kind in ("$mux", "$bwmux") or (kind == "$pmux" and port == "A"):
        return [index] if port != "S" or kind == "$bwmux" else range(outputs)
    if kind in ("$pmux", "$bmux") and port != "S":
        return [index % parameter(cell, "WIDTH")]
    if kind == "$demux" and port == "A":
        return range(index, outputs, parameter(cell, "WIDTH"))
    if kind in BITWISE or kind in ("$not", "$pos"):
        signed = parameter(cell, "A_SIGNED") and (kind in ("$not", "$pos") or parameter(cell, "B_SIGNED"))
        if index >= outputs:
            return []
        if signed and index == len(cell["connections"][port]) - 1:
            return range(index, outputs)
        return [index]
    return range(outputs)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, flat, top):
        module = flat["modules"].get(top)
        if module is None:
            raise CannotRun(f"no module {top} in the netlist")
        self.boxes = {name for name, definition in flat["modules"].items()
                      if int(str(definition.get("attributes", {}).get("blackbox", "0")), 2)}
        missing = {name for name in self.boxes if name not in BLACK_BOXES}
        if missing:
            raise CannotRun(f"black boxes not asked for: {', '.join(sorted(missing))}")

        self.cells = {}
        self.scopes = []
        self.driver = {}
        self.loads = {}
        for name, cell in module["cells"].items():
            cell["name"] = name
            kind = cell["type"]
            if kind == "$scopeinfo":
                self.scopes.append(cell)
                continue
            if kind not in COMBINATIONAL and kind not in REGISTERS and kind not in self.boxes:
                raise CannotRun(f"cell {name} has type {kind}, which this check does not read")
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction not in ("input", "output"):
                    raise CannotRun(f"cell {name} ({kind}): port {port} has direction {direction}")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            raise CannotRun(f"net bit {bit} has two drivers, {self.driver[bit][0]} and {name}")
                        self.driver[bit] = (name, port, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, port, index))
            self.cells[name] = cell

        self.names = []
        for name, net in module["netnames"].items():
            hdlname = net.get("attributes", {}).get("hdlname", name.lstrip("\\"))
            self.names.append((hdlname, net))
        self.by_hdlname = {hdlname: net for hdlname, net in self.names}
        self.bit_names = {}
        for hdlname, net in self.names:
            if net.get("hide_name"):
                continue
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.bit_names.setdefault(bit, []).append((hdlname, net, position))

    # Declared index of one bit of a net
    @staticmethod
    def index(net, position):
        offset = net.get("offset", 0)
        if net.get("upto"):
            return offset + len(net["bits"]) - 1 - position
        return offset + position

    # Declared indices of a register's bits in the net named after it
    @staticmethod
    def register_indices(net, cell, positions):
        where = {bit: position for position, bit in enumerate(net["bits"])} if net is not None else {}
        bits = cell["connections"]["Q"]
        if all(bits[position] in where for position in positions):
            return [Netlist.index(net, where[bits[position]]) for position in positions], len(net["bits"])
        return list(positions), len(bits)

    def register_name(self, cell):
        """Hierarchical name of a register's variable, and the net it drives."""
        scope = cell.get("attributes", {}).get("scopename", "")
        variable = cell["name"].rsplit("$driver$", 1)[-1] if "$driver$" in cell["name"] else ""
        variable = variable.split("[", 1)[0]
        net = self.by_hdlname.get(f"{scope} {variable}".strip()) if variable else None
        if net is None:
            first = next((bit for bit in cell["connections"]["Q"] if isinstance(bit, int)), None)
            named = self.bit_names.get(first, [])
            if not named:
                return cell["name"], None
            hdlname, net, _ = min(named, key=lambda item: (not item[0].startswith(scope), item[0]))
            return hdlname.replace(" ", "."), net
        return f"{scope} {variable}".strip().replace(" ", "."), net

    def value_getter(self, cell, memo):
        def get(port):
            return [bit_value(bit, memo) for bit in cell["connections"][port]]
        return get


def bit_value(bit, memo):
    if bit == "0":
        return 0
    if bit == "1":
        return 1
    if isinstance(bit, str):
        return X
    return memo[bit]


def bit_ranges(indices):
    """[31:0] style ranges of a set of declared indices, highest first."""
    ordered = sorted(set(indices), reverse=True)
    ranges = []
    start = previous = ordered[0]
    for index in ordered[1:] + [None]:
        if index is not None and index == previous - 1:
            previous = index
            continue
        ranges.append(f"[{start}]" if start == previous else f"[{start}:{previous}]")
        if index is not None:
            start = previous = index
    return "".join(ranges)


# -----------------------------------------------------------------------------
# Evaluation with one source asserted
# -----------------------------------------------------------------------------

def fill(netlist, bits, memo):
    """Evaluate every bit that the given bits depend on into memo."""
    stack = [bit for bit in bits if isinstance(bit, int)]
    open_cells = set()
    while stack:
        bit = stack[-1]
        if bit in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(bit)
        cell = netlist.cells[driver[0]] if driver else None
        if cell is None or cell["type"] not in COMBINATIONAL:
            memo[bit] = X
            stack.pop()
            continue
        pending = [input_bit for port, input_bits in cell["connections"].items()
                   if cell["port_directions"][port] == "input"
                   for input_bit in input_bits if isinstance(input_bit, int) and input_bit not in memo]
        if pending:
            if cell["name"] in open_cells:
                raise CannotRun(f"combinational loop through {cell['name']}")
            open_cells.add(cell["name"])
            stack.extend(pending)
            continue
        open_cells.discard(cell["name"])
        values = evaluate(cell, netlist.value_getter(cell, memo))
        for output_bit, value in zip(cell["connections"]["Y"], values):
            if isinstance(output_bit, int):
                memo[output_bit] = value
        stack.pop()


def source_label(source):
    path, port = source
    return f"{path}.{port}" if path else port


def trace(netlist, source, bits):
    """Registers and box pins that one source reaches, classified."""
    memo = {bit: 0 for bit in bits}
    parent = {bit: None for bit in bits}
    queue = deque(bits)
    register_hits = {}
    box_hits = {}
    while queue:
        bit = queue.popleft()
        for name, port, index in netlist.loads.get(bit, []):
            cell = netlist.cells[name]
            kind = cell["type"]
            if kind in COMBINATIONAL:
                outputs = cell["connections"]["Y"]
                for position in affected(cell, port, index):
                    output_bit = outputs[position]
                    if isinstance(output_bit, int) and output_bit not in parent:
                        parent[output_bit] = (bit, name)
                        queue.append(output_bit)
            elif kind in REGISTERS:
                register_hits.setdefault(name, []).append((port, index, bit))
            else:
                box_hits.setdefault((name, port), []).append((index, bit))

    findings = []
    domain_bits = 0
    direct = []
    sources = set(bits)

    for name, hits in sorted(register_hits.items()):
        cell = netlist.cells[name]
        data_pins, control_pins = REGISTERS[cell["type"]]
        width = parameter(cell, "WIDTH")
        by_bit = {}
        for port, index, bit in hits:
            for position in ([index] if port in data_pins else range(width)):
                by_bit.setdefault(position, []).append((port, bit))

        input_bits = [bit for port, bits_of_port in cell["connections"].items()
                      if cell["port_directions"][port] == "input" for bit in bits_of_port]
        fill(netlist, input_bits, memo)
        state = next_state(cell, netlist.value_getter(cell, memo))
        register, net = netlist.register_name(cell)
        indices, net_width = Netlist.register_indices(net, cell, range(width))

        crossing = {}
        for position, reached in sorted(by_bit.items()):
            if all(port in ("D", "AD") and bit in sources for port, bit in reached):
                pin = ", ".join(sorted({port for port, _ in reached}))
                direct.append(f"{register}{bit_ranges([indices[position]]) if net_width > 1 else ''} "
                              f"({cell['type']} {pin})")
                continue
            clock = next(((port, bit) for port, bit in reached if port == control_pins[0]), None)
            if clock:
                crossing[indices[position]] = (f"reaches the {clock[0]} pin", clock[1])
            elif state[position] is X:
                reason = "next state not forced to a constant with the source at 0"
                crossing[indices[position]] = (reason, reached[0][1])
            else:
                domain_bits += 1
        if crossing:
            findings.append((register, net_width, crossing))

    for (name, port), hits in sorted(box_hits.items()):
        cell = netlist.cells[name]
        target = f"{instance_name(cell)}.{port}"
        pins = cell["connections"][port]
        for index, bit in hits:
            if bit in sources:
                direct.append(f"{target}{bit_ranges([index]) if len(pins) > 1 else ''} ({cell['type']} input)")
        through = {index: bit for index, bit in hits if bit not in sources}
        if through:
            fill(netlist, pins, memo)
            crossing = {}
            for index, bit in through.items():
                forced = "not forced to a constant" if bit_value(pins[index], memo) is X else "forced to a constant"
                crossing[index] = (f"black-box input of {cell['type']}, {forced}", bit)
            findings.append((target, len(pins), crossing))

    return findings, domain_bits, direct, parent


def instance_name(cell):
    return cell.get("attributes", {}).get("hdlname", cell["name"].lstrip("\\")).replace(" ", ".")


def path_of(parent, netlist, bit):
    """Source lines of the cells between the source and one pin, source first."""
    lines = []
    while parent.get(bit) is not None:
        bit, name = parent[bit]
        source = netlist.cells[name].get("attributes", {}).get("src", name)
        match = SOURCE_LINE.search(source)
        line = f"{match.group(1)}:{match.group(2)}" if match else name
        if not lines or lines[-1] != line:
            lines.append(line)
    return list(reversed(lines))


# -----------------------------------------------------------------------------
# Allow list
# -----------------------------------------------------------------------------

def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def read_allow(path):
    entries = []
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read the allow file {path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split(None, 2)
        if not words:
            continue
        if len(words) < 3:
            raise CannotRun(f"{path}:{number}: an entry is a source, a target and a reason")
        entries.append({"where": f"{path}:{number}", "source": words[0], "target": words[1],
                        "reason": words[2].strip(), "used": 0})
    return entries


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Structural reset-domain crossing check of RTL")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--top", default="sf_slice")
    parser.add_argument("--out", required=True, help="folder for the netlists and the yosys log")
    parser.add_argument("--allow", help="crossings allowed, one source, target and reason a line")
    parser.add_argument("--yosys", default="yosys")
    arguments = parser.parse_args()

    started = time.monotonic()
    try:
        allowed = read_allow(arguments.allow) if arguments.allow else []
        rtl = Path(arguments.rtl)
        if not rtl.is_dir():
            raise CannotRun(f"no RTL folder {rtl}")
        hierarchy, flat = elaborate(rtl, arguments.top, Path(arguments.out), arguments.yosys)
        netlist = Netlist(flat, arguments.top)

        # Synchronizer instances and their outputs
        sources = []
        for scope in sorted(netlist.scopes, key=lambda cell: cell["name"]):
            attributes = scope.get("attributes", {})
            module = attributes.get("module", "")
            if module.split("$", 1)[0] != SYNCHRONIZER:
                continue
            definition = hierarchy["modules"].get(module)
            if definition is None:
                raise CannotRun(f"no definition {module} for instance {attributes.get('hdlname')}")
            path = attributes.get("hdlname", "")
            for port, declaration in definition["ports"].items():
                if declaration["direction"] != "output":
                    continue
                net = netlist.by_hdlname.get(f"{path} {port}".strip())
                if net is None:
                    raise CannotRun(f"no net for output {port} of {path}")
                bits = [bit for bit in net["bits"] if isinstance(bit, int)]
                if len(bits) != len(net["bits"]):
                    raise CannotRun(f"output {port} of {path} is tied to a constant")
                sources.append(((path.replace(" ", "."), port), bits))
        if not sources:
            raise CannotRun(f"no instance of {SYNCHRONIZER} under {arguments.top}")

        # Findings of each source against the allow list
        print(f"Reset-domain crossings of {arguments.top} in {rtl}: {len(sources)} outputs of {SYNCHRONIZER}")
        failed = 0
        passed = 0
        for source, bits in sources:
            label = source_label(source)
            findings, domain_bits, direct, parent = trace(netlist, source, bits)

            for load in direct:
                print(f"     direct   {label} -> {load}, a wire and no logic")

            open_findings = 0
            for target, width, crossing in findings:
                reasons = {}
                for index, (reason, bit) in crossing.items():
                    reasons.setdefault(reason, []).append((index, bit))
                for reason, indices in reasons.items():
                    bits_text = bit_ranges([index for index, _ in indices]) if width > 1 else ""
                    path = " > ".join(path_of(parent, netlist, indices[0][1]) or ["a wire"])
                    text = f"{label} -> {target}{bits_text}: {reason}, {count(len(indices), 'bit')}, through {path}"
                    entry = next((entry for entry in allowed if fnmatch.fnmatchcase(label, entry["source"])
                                  and fnmatch.fnmatchcase(target, entry["target"])), None)
                    if entry:
                        entry["used"] += 1
                        print(f"     allowed  {text}. {entry['where']}: {entry['reason']}")
                    else:
                        open_findings += 1
                        print(f"CROSSING {text}")

            verdict = "FAIL" if open_findings else "PASS"
            print(f"{verdict} {label}: {count(domain_bits, 'register bit')} in its domain, "
                  f"{count(len(direct), 'direct load')}, {count(open_findings, 'crossing')} not allowed")
            if open_findings:
                failed += 1
            else:
                passed += 1

        # Allow entries that match nothing
        for entry in allowed:
            if not entry["used"]:
                print(f"FAIL {entry['where']}: the allow entry {entry['source']} {entry['target']} matches nothing")
                failed += 1
    except CannotRun as error:
        print(f"FAIL the check cannot run: {error}")
        return 2

    print(f"run time {time.monotonic() - started:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
