#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_flush.py : scan chain trace and flush simulation of a netlist
# -----------------------------------------------------------------------------

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from xcheck import KIT_SUFFIX, read_cell_models, write_cell_wrappers

HARNESS = {
    "sf_bank":  "tests/scan/sf_bank_scan_flush.sv",
    "sf_slice": "tests/scan/sf_slice_scan_flush.sv",
}

CHAINS = {"sf_bank": 8, "sf_slice": 39}
BANK_CHAINS = 8

SRAM_MODELS = [
    "tb/models/sram_fault_pkg.sv",
    "tb/models/fakeram_256x64.sv",
    "tb/models/fakeregfile_128x64.sv",
]

# Stimulus: 0011 repeated, then a single 1 between runs of zeros that marks
# the chain length, then 0011 again
LEAD_CYCLES   = 64
MARKER_ZEROS  = 8
TAIL_CYCLES   = 32
STEP_LIMIT    = 100000


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=#`])
""", re.S | re.X)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read netlist text near '{text[position:position + 40]}'")
        position = match.end()
        if match.lastgroup == "space":
            continue
        value = match.group()
        if match.lastgroup == "escaped":
            value = value[1:]
        tokens.append((match.lastgroup, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.widths    = {}
        self.instances = []
        self.assigns   = []


class Reader:
    """Reads structural Verilog: declarations, assigns and named port connections."""

    def __init__(self, tokens):
        self.tokens   = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise ValueError(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif word == "`":
                self.skip_to(";")
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        width = None
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            module.widths[name] = width
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self):
        """Returns the expression as a list of terms, most significant first."""
        if self.peek() == "{":
            self.take("{")
            terms = []
            while True:
                terms += self.expression()
                if self.take() == "}":
                    return terms
        value = self.take()
        if re.match(r"^\d*'", value):
            return [("constant", value)]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            return [("select", value, msb, lsb)]
        return [("net", value)]


def constant_bits(text):
    size, digits = text.split("'")
    base = digits[0].lower()
    digits = digits[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"constant {bit}" for bit in bits]


def bits_of(module, terms):
    """Bit names of an expression, most significant first."""
    bits = []
    for term in terms:
        if term[0] == "constant":
            bits += constant_bits(term[1])
        elif term[0] == "select":
            _, name, msb, lsb = term
            step = -1 if msb >= lsb else 1
            bits += [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        else:
            width = module.widths.get(term[1])
            if width:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                bits += [f"{term[1]}[{index}]" for index in range(msb, lsb + step, step)]
            else:
                bits.append(term[1])
    return bits


def port_bits(module, port):
    width = module.widths.get(port)
    if not width:
        return [port]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

class Netlist:
    """Per module: the pins on every net, with assigns joining their two sides."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells   = {name: dict(pins) for name, pins in cells.items()}
        self.views   = {}

    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            for left_bit, right_bit in zip(bits_of(module, left), bits_of(module, right)):
                parent[find(left_bit)] = find(right_bit)

        pins = {}
        instances = {}
        for cell, instance, connections in module.instances:
            instances[instance] = (cell, connections)
            for pin, terms in connections.items():
                bits = bits_of(module, terms)
                for offset, bit in enumerate(bits):
                    pins.setdefault(find(bit), []).append((instance, pin, offset, len(bits)))
        ports = {}
        for port, direction in module.ports.items():
            for offset, bit in enumerate(port_bits(module, port)):
                ports.setdefault(find(bit), []).append((port, direction, offset))
        self.views[name] = (find, pins, instances, ports)
        return self.views[name]

    def direction(self, cell, pin):
        model = re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t" + KIT_SUFFIX, cell)
        if model in self.cells:
            return self.cells[model].get(pin)
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        return None


# A trace walks back from a scan output port to its scan input port through
# scan flops, buffers and inverters, entering hierarchy where a chain passes
# a block.
def trace_chain(netlist, top, chain):
    flops = []
    inverters = 0
    stack = []
    module = top
    path = ""
    bit = f"scan_out[{chain}]"
    for _ in range(STEP_LIMIT):
        find, pins, instances, ports = netlist.view(module)
        net = find(bit)
        drivers = []
        unknown = []
        for instance, pin, offset, width in pins.get(net, []):
            cell = instances[instance][0]
            direction = netlist.direction(cell, pin)
            if direction == "output":
                drivers.append(("pin", instance, pin, offset, width))
            elif direction is None:
                unknown.append(f"{instance}/{pin} ({cell})")
        for port, direction, offset in ports.get(net, []):
            if direction == "input":
                drivers.append(("port", port, offset))
        if net.startswith("constant"):
            return flops, inverters, f"tied to {net.split()[1]} at {path or top}"
        if len(drivers) != 1:
            where = f"{path}{bit}"
            if unknown and not drivers:
                return flops, inverters, f"net {where} driven by a pin of unknown direction: {unknown[0]}"
            return flops, inverters, f"net {where} has {len(drivers)} drivers"

        driver = drivers[0]
        if driver[0] == "port":
            _, port, offset = driver
            if not stack:
                reached = port_bits(netlist.modules[module], port)[offset]
                if reached == f"scan_in[{chain}]":
                    return flops, inverters, None
                return flops, inverters, f"reaches input {reached}"
            module, path, instance = stack.pop()
            connections = netlist.view(module)[2][instance][1]
            bit = bits_of(netlist.modules[module], connections[port])[offset]
            continue

        _, instance, pin, offset, width = driver
        cell, connections = instances[instance]
        if cell in netlist.modules:
            stack.append((module, path, instance))
            bit = port_bits(netlist.modules[cell], pin)[offset]
            module = cell
            path = f"{path}{instance}/"
            continue
        if re.match(r"^SDF[HL]x", cell):
            flops.append(f"{path}{instance}")
            through = "SI"
        elif re.match(r"^(BUF|HB)", cell):
            through = "A"
        elif re.match(r"^(INV|CKINV)", cell):
            inverters += 1
            through = "A"
        elif re.match(r"^TIE", cell):
            return flops, inverters, f"tied by {cell} {path}{instance}, not stitched"
        else:
            return flops, inverters, f"passes {cell} {path}{instance}/{pin}"
        if through not in connections:
            return flops, inverters, f"{path}{instance} has no {through} connection"
        bit = bits_of(netlist.modules[module], connections[through])[0]
    return flops, inverters, f"no scan input within {STEP_LIMIT} steps"


# -----------------------------------------------------------------------------
# Chain list and corruption of a copy
# -----------------------------------------------------------------------------

CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+clock\s+(\S+)\s+flops\s+(\d+)\s*$")


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line}'")
        chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        fail(f"{path}: no chains")
    return chains


# Reconnects the scan input of one flop in the middle of a chain to the net
# ahead of the flop before it, so that one flop drops out of the chain.
def break_link(text, flops, netlist, top):
    middle = len(flops) // 2
    if "/" in flops[middle] or "/" in flops[middle + 1]:
        fail("a broken link is made at the top level only")
    instances = netlist.view(top)[2]
    skipped = instances[flops[middle]][1]["SI"]
    later   = flops[middle - 1]
    target  = bits_of(netlist.modules[top], skipped)[0]
    escaped = re.escape(later)
    pattern = re.compile(r"(\\?" + escaped + r"\s*\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
    replaced, count = pattern.subn(lambda match: f"{match.group(1)}.SI({net_text(target)})", text, count=1)
    if count != 1:
        fail(f"cannot find the scan input of {later}")
    return replaced, later, flops[middle]


def net_text(bit):
    if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", bit):
        return bit
    return f"\\{bit} "


# -----------------------------------------------------------------------------
# Flush test
# -----------------------------------------------------------------------------

def stimulus(chain, cycles):
    lead = [(index + chain) % 4 >= 2 for index in range(LEAD_CYCLES)]
    marker = [False] * (MARKER_ZEROS - 1) + [True] + [False] * MARKER_ZEROS
    tail_start = len(lead) + len(marker)
    tail = [(index + chain) % 4 >= 2 for index in range(cycles - tail_start)]
    return [int(bit) for bit in lead + marker + tail]


# The shortest delay at which the output repeats the pattern; the window must
# still hold the marker, or any multiple of four would fit.
def observed_length(response, pattern, cycles):
    for delay in range(cycles - LEAD_CYCLES - MARKER_ZEROS):
        for inverted in (0, 1):
            expected = "".join(str(bit ^ inverted) for bit in pattern[:cycles - delay])
            if response[delay:] == expected:
                return delay, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and flush simulation")
    parser.add_argument("--level", choices=sorted(HARNESS), required=True)
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--chains", required=True, help="chain list of the level")
    parser.add_argument("--bank-netlist", help="stitched bank netlist under a slice")
    parser.add_argument("--bank-chains", help="chain list of the bank under a slice")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--simulate", required=True, help="command with {top} and {files}")
    parser.add_argument("--cell-models", nargs="+", required=True, help="the kit's cell model files")
    parser.add_argument("--break-link", type=int, metavar="CHAIN",
                        help="drop one flop of CHAIN in a copy of the netlist")
    parser.add_argument("--wrong-length", type=int, metavar="CHAIN",
                        help="take the listed length of CHAIN as one more")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    top = arguments.level
    count = CHAINS[top]

    # Chain list
    listed = read_chains(arguments.chains)
    netlist_files = [arguments.netlist]
    if top == "sf_slice":
        if not (arguments.bank_netlist and arguments.bank_chains):
            fail("a slice needs --bank-netlist and --bank-chains")
        bank = read_chains(arguments.bank_chains)
        for block in range(count // BANK_CHAINS):
            for chain, (clock, length) in bank.items():
                listed.setdefault(block * BANK_CHAINS + chain, (clock, length))
        netlist_files.append(arguments.bank_netlist)
    if arguments.wrong_length is not None:
        clock, length = listed[arguments.wrong_length]
        listed[arguments.wrong_length] = (clock, length + 1)
    for file in netlist_files:
        if not Path(file).is_file():
            fail(f"netlist {file} not found")

    # Structure
    modules = {}
    for file in netlist_files:
        try:
            modules.update(Reader(tokenize(Path(file).read_text(errors="replace"))).modules())
        except (ValueError, IndexError) as error:
            fail(f"{file}: {error}")
    if top not in modules:
        fail(f"module {top} not in {arguments.netlist}")
    models = read_cell_models(arguments.cell_models)
    netlist = Netlist(modules, models)

    if arguments.break_link is not None:
        flops, _, problem = trace_chain(netlist, top, arguments.break_link)
        if problem or len(flops) < 3:
            fail(f"chain {arguments.break_link} cannot be broken: {problem}")
        text, later, skipped = break_link(Path(arguments.netlist).read_text(), flops, netlist, top)
        copy = out / "netlist_broken.v"
        copy.write_text(text)
        print(f"Broken copy: {skipped} cut out of chain {arguments.break_link}, {later} takes its scan input")
        netlist_files[0] = str(copy)
        modules.update(Reader(tokenize(text)).modules())
        netlist = Netlist(modules, models)

    traces = {}
    for chain in range(count):
        traces[chain] = trace_chain(netlist, top, chain)

    # Stimulus, harness package and run
    longest = max([length for _, length in listed.values()] + [len(flops) for flops, _, _ in traces.values()])
    cycles = longest + LEAD_CYCLES + 2 * MARKER_ZEROS + TAIL_CYCLES
    patterns = {chain: stimulus(chain, cycles) for chain in range(count)}
    with open(out / "stimulus.mem", "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(count))) + "\n")
    (out / "sf_scan_flush_pkg.sv").write_text(
        "// Generated by scripts/scan_flush.py\n\n"
        "package sf_scan_flush_pkg;\n"
        f"  localparam int    CYCLES   = {cycles};\n"
        f"  localparam string STIMULUS = \"{out / 'stimulus.mem'}\";\n"
        f"  localparam string RESPONSE = \"{out / 'response.txt'}\";\n"
        "endpackage\n")

    used = set()
    for module in modules.values():
        used.update(cell for cell, _, _ in module.instances if "_ASAP7_75t_" in cell)
    write_cell_wrappers(out / "cell_wrappers.v", used, models)
    files = ["rtl/sf_pkg.sv", str(out / "sf_scan_flush_pkg.sv"), HARNESS[top]] + SRAM_MODELS
    files += list(arguments.cell_models) + [str(out / "cell_wrappers.v")] + netlist_files
    (out / "files.f").write_text("\n".join(files) + "\n")
    response_file = out / "response.txt"
    response_file.unlink(missing_ok=True)

    line = arguments.simulate.replace("{top}", Path(HARNESS[top]).stem).replace("{files}", str(out / "files.f"))
    with open(out / "sim.log", "w") as stream:
        status = subprocess.run(shlex.split(line), stdout=stream, stderr=subprocess.STDOUT).returncode
    rows = response_file.read_text().split() if response_file.is_file() else []
    if status != 0 or len(rows) != cycles or any(len(row) != count for row in rows):
        print((out / "sim.log").read_text()[-3000:])
        fail(f"flush simulation ended with exit {status} and {len(rows)} of {cycles} cycles")

    # Verdict per chain
    print(f"Scan flush of {top}: {arguments.netlist}, {cycles} shift cycles")
    passed = 0
    failed = 0
    for chain in range(count):
        response = "".join(row[count - 1 - chain] for row in rows)
        flops, inverters, problem = traces[chain]
        clock, length = listed.get(chain, (None, None))
        notes = []
        if length is None:
            notes.append("not in the chain list")
            length = len(flops)
        if problem:
            notes.append(f"trace: {problem}")
        elif len(flops) != length:
            notes.append("traced length differs from the list")

        # Every listed flop inverts (QN only), and so does every inverter on the path
        inverted = (length + inverters) % 2
        expected = "".join(str(bit ^ inverted) for bit in patterns[chain])
        delay, polarity = observed_length(response, patterns[chain], cycles)
        if delay is None:
            seen = "output follows no shift of the pattern"
        else:
            seen = f"pattern out after {delay} cycles, {'inverted' if polarity else 'not inverted'}"
        if response[length:] != expected[:cycles - length]:
            notes.append(f"expected after {length} cycles, {'inverted' if inverted else 'not inverted'}")
        word = "PASS" if not notes else "FAIL"
        print(f"{word} chain {chain:2d}  clock {clock or '-'}  listed {length} flops  "
              f"traced {len(flops)} flops, {inverters} inverters  {seen}"
              + (f"  ({'; '.join(notes)})" if notes else ""))
        if notes:
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
