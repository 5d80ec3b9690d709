#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : placed layout against the floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# Growth and aspect are this check's reading of "starting utilization" and
# "near square", and the others are the specification's figures.
TARGETS = {
    "utilization": 0.53,         # partitions, cells after scan plus macros
    "utilization_growth": 0.05,  # repair buffers allowed on top by placement
    "aspect": 1.25,              # longer side over shorter
    "channel": 12.0,             # plain channel between partitions, um
    "spine": 48.0,               # spine height of the top, um
    "chain_length": 1000,        # flops in one scan chain
}

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
          "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------


def tcl_list(text):
    """Splits a Tcl list into words, keeping braced words whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_settings(path):
    """Runs the settings file in tclsh and returns its variables as text."""
    script = (f"source {{{path}}}\n"
              "foreach name [lsort [info vars]] {\n"
              "  if {[array exists $name] || $name in {argv argv0 argc auto_path env tcl_interactive "
              "tcl_library tcl_patchLevel tcl_version tcl_pkgPath errorCode errorInfo}} continue\n"
              "  puts \"[string length $name] $name [string length [set $name]] [set $name]\"\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    text = result.stdout
    index = 0
    while index < len(text):
        length, index = read_counted(text, index)
        name = text[index:index + length]
        index += length + 1
        length, index = read_counted(text, index)
        settings[name] = text[index:index + length]
        index += length + 1
    return settings


def read_counted(text, index):
    end = text.index(" ", index)
    return int(text[index:end]), end + 1


def read_lef(paths):
    """Macro sizes, classes and pin directions."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    """Die, components, pins, nets and the layers of the supply wiring."""
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "nets": {},
              "special_layers": set()}
    with open(path) as stream:
        text = stream.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / design["units"] for value in die.groups()]
    scale = design["units"]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": int(x) / scale, "y": int(y) / scale,
                "orient": orient}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            design["components"][unescape(name)] = {"master": None, "status": "UNPLACED"}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = unescape(match.group(1))
        pin = {"net": unescape(match.group(2)), "layers": re.findall(r"LAYER\s+(\S+)", entry),
               "use": field(r"\+\s+USE\s+(\S+)", entry),
               "direction": field(r"\+\s+DIRECTION\s+(\S+)", entry),
               "location": None}
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if placed:
            pin["location"] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
        design["pins"].setdefault(name, pin)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][unescape(match.group(1))] = [(unescape(a), unescape(b)) for a, b in terms]

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d+)", section.group(1)))
    return design


def field(pattern, text):
    match = re.search(pattern, text)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, faults, passed):
        if faults:
            self.failed += 1
            for fault in faults[:20]:
                print(f"FAIL {name}: {fault}")
            if len(faults) > 20:
                print(f"FAIL {name}: {len(faults) - 20} more")
        else:
            print(f"PASS {name}: {passed}")


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_box(design, settings):
    margin_x = float(settings["core_margin"])
    grid_y = float(settings["grid_y"])
    margin_y = -(-margin_x // grid_y) * grid_y if margin_x % grid_y else margin_x
    lx, ly, ux, uy = design["die"]
    return (lx + margin_x, ly + margin_y, ux - margin_x, uy - margin_y)


def layer_number(layer):
    return int(layer.lstrip("M"))


def macros_of(design, masters, master):
    return {name: part for name, part in design["components"].items() if part.get("master") == master}


def is_tap(part, masters):
    return masters.get(part["master"], {}).get("class", "") == "CORE WELLTAP"


# -----------------------------------------------------------------------------
# Checks of both levels
# -----------------------------------------------------------------------------


def check_keepout(report, design, masters, macro_masters, halo):
    faults = []
    areas = []
    for name, part in design["components"].items():
        if part.get("master") in macro_masters:
            lx, ly, ux, uy = box(part, masters)
            areas.append((name, lx - halo + 1e-3, ly - halo + 1e-3, ux + halo - 1e-3, uy + halo - 1e-3))
    cells = 0
    for name, part in design["components"].items():
        master = part.get("master")
        if master is None:
            faults.append(f"{name} is not placed")
            continue
        if master in macro_masters or is_tap(part, masters):
            continue
        cells += 1
        lx, ly, ux, uy = box(part, masters)
        for macro, mlx, mly, mux, muy in areas:
            if lx < mux and mlx < ux and ly < muy and mly < uy:
                faults.append(f"{name} lies within {halo} um of {macro}")
    report.check("keep-out", faults, f"{cells} cells clear of {len(areas)} macros by {halo} um")


def check_chains(report, design, masters, settings):
    """Follows each chain from scan_in to scan_out, through buffers."""
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component == "PIN":
                direction = "INPUT" if design["pins"].get(pin) and is_input_port(design, pin) else "OUTPUT"
                (drivers if direction == "INPUT" else loads).setdefault(net, []).append((component, pin))
                continue
            part = design["components"].get(component)
            if part is None or part.get("master") not in masters:
                continue
            direction = masters[part["master"]]["pins"].get(pin, "INPUT")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((component, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    domains = tcl_list(settings["scan_chains"])
    sync_first = tcl_list(settings["scan_sync_first"])
    max_length = min(int(settings["scan_max_length"]), TARGETS["chain_length"])
    faults = []
    summary = []
    chained = set()
    for domain, indexes in zip(domains[0::2], domains[1::2]):
        for index in tcl_list(indexes):
            start = net_of.get(("PIN", f"scan_in[{index}]"))
            if start is None:
                faults.append(f"scan_in[{index}] is not connected")
                continue
            chain = []
            net = start
            end_found = False
            while len(chain) <= 2 * TARGETS["chain_length"]:
                next_flops, reaches_port = scan_loads(design, loads, net_of, net, f"scan_out[{index}]")
                if reaches_port and not next_flops:
                    end_found = True
                    break
                if len(next_flops) != 1:
                    break
                chain.append(next_flops[0])
                net = net_of.get((next_flops[0], "QN"))
            if not end_found:
                faults.append(f"chain {index} breaks after {len(chain)} flops")
                continue
            roots = {clock_root(design, masters, net_of, drivers, flop) for flop in chain}
            if roots != {domain}:
                faults.append(f"chain {index} is clocked by {sorted(str(root) for root in roots)}, not {domain} alone")
            if len(chain) > max_length:
                faults.append(f"chain {index} has {len(chain)} flops, over {max_length}")
            if chain and any(fnmatch.fnmatchcase(chain[-1], pattern) for pattern in sync_first):
                faults.append(f"chain {index} ends on {chain[-1]}, a synchronizer's first stage")
            chained.update(chain)
            summary.append(len(chain))
    domain_names = set(domains[0::2])
    for name, part in design["components"].items():
        if re.match(r"SDF[HL]x", part.get("master") or "") and name not in chained:
            if clock_root(design, masters, net_of, drivers, name) in domain_names:
                faults.append(f"scan flop {name} is on no chain")
    report.check("chain", faults, f"{len(summary)} chains of {min(summary, default=0)} to "
                 f"{max(summary, default=0)} flops, one clock each")


def scan_loads(design, loads, net_of, net, port):
    """Scan inputs and the scan port that a net reaches, also through
    buffers and inverters."""
    flops = []
    reaches_port = False
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for component, pin in loads.get(current, []):
            if component == "PIN":
                reaches_port = reaches_port or pin == port
                continue
            master = design["components"][component]["master"]
            if pin == "SI" and re.match(r"SDF[HL]x", master):
                flops.append(component)
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                pending.append(net_of.get((component, "Y")))
    return flops, reaches_port


def is_input_port(design, name):
    pin = design["pins"][name]
    return pin.get("direction", "INPUT") == "INPUT"


def clock_root(design, masters, net_of, drivers, flop):
    term = (flop, "CLK")
    for _ in range(64):
        net = net_of.get(term)
        if net is None:
            return None
        driver = drivers.get(net, [])
        if not driver:
            return None
        component, pin = driver[0]
        if component == "PIN":
            return pin
        master = design["components"][component]["master"]
        if master.startswith("ICG"):
            term = (component, "CLK")
        elif re.match(r"(BUF|HB|INV|CKINV)", master):
            term = (component, "A")
        else:
            return None
    return None


def check_layers(report, design, settings, limits):
    faults = []
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    low, high = settings["routing_layers"].split("-")
    if layer_number(high) > layer_number(top_layer):
        faults.append(f"routing_layers {settings['routing_layers']} reach over {top_layer}")
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            limit = supply_layer if pin["use"] in ("POWER", "GROUND") else top_layer
            if layer_number(layer) > layer_number(limit):
                faults.append(f"pin {name} on {layer}, over {limit}")
    for layer in design["special_layers"]:
        if layer_number(layer) > layer_number(supply_layer):
            faults.append(f"supply wiring on {layer}, over {supply_layer}")
    supply_pins = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    if not supply_pins:
        faults.append("no supply pins")
    for pin in supply_pins:
        if pin["layers"] and max(pin["layers"], key=layer_number) != supply_layer:
            faults.append(f"supply pin {pin['net']} on {pin['layers']}, not {supply_layer}")
    report.check("layer", faults, f"signals to {high} (limit {top_layer}), supply to {supply_layer}")


def pin_edge(design, name):
    pin = design["pins"][name]
    if pin["location"] is None:
        return None, None
    x, y = pin["location"]
    lx, ly, ux, uy = design["die"]
    distances = {"south": y - ly, "north": uy - y, "west": x - lx, "east": ux - x}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        return "inside", (x, y)
    return edge, (x, y)


# -----------------------------------------------------------------------------
# Bank partition
# -----------------------------------------------------------------------------


def check_bank(report, design, masters, settings):
    lx, ly, ux, uy = design["die"]
    clx, cly, cux, cuy = core_box(design, settings)
    core_area = (cux - clx) * (cuy - cly)
    sram = settings["sram_master"]
    srams = macros_of(design, masters, sram)

    # Utilization and outline
    cell_area = 0.0
    macro_area = 0.0
    for part in design["components"].values():
        if part.get("master") is None:
            continue
        width, height = masters[part["master"]]["size"]
        if part["master"] == sram:
            macro_area += width * height
        elif not is_tap(part, masters):
            cell_area += width * height
    utilization = (cell_area + macro_area) / core_area
    target = TARGETS["utilization"]
    faults = []
    if abs(float(settings["utilization"]) - target) > 1e-6:
        faults.append(f"setting {settings['utilization']} is not the target {target}")
    if not target - 0.005 <= utilization <= target + TARGETS["utilization_growth"]:
        faults.append(f"{100 * utilization:.1f}% lies outside {100 * target:.1f}% to "
                      f"{100 * (target + TARGETS['utilization_growth']):.1f}%")
    aspect = max(ux - lx, uy - ly) / min(ux - lx, uy - ly)
    if aspect > TARGETS["aspect"]:
        faults.append(f"outline {ux - lx:.2f} x {uy - ly:.2f} um is not near square")
    report.check("utilization", faults, f"{100 * utilization:.1f}% of a {cux - clx:.2f} x {cuy - cly:.2f} um core, "
                 f"outline {ux - lx:.2f} x {uy - ly:.2f} um")

    check_keepout(report, design, masters, {sram}, float(settings["sram_halo"]))

    # Pins: south edge, each in its group's span
    faults = []
    groups = tcl_list(settings["pin_groups"])
    spans = [(group, float(start), float(end), tcl_list(patterns))
             for group, start, end, patterns in zip(groups[0::4], groups[1::4], groups[2::4], groups[3::4])]
    count = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        edge, location = pin_edge(design, name)
        if edge != "south":
            faults.append(f"{name} lies on the {edge} side")
            continue
        span = next(((group, start, end) for group, start, end, patterns in spans
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if span is None:
            faults.append(f"{name} is in no pin group")
        elif not span[1] * (ux - lx) - 1.0 <= location[0] <= span[2] * (ux - lx) + 1.0:
            faults.append(f"{name} at x {location[0]:.2f} lies outside the {span[0]} span")
    report.check("pin-side", faults, f"{count} signal pins on the south edge in their spans")

    # SRAMs: two rows of four, MY and R0 facing across the pin channels,
    # on the side away from the pins
    faults = []
    if len(srams) != 8:
        faults.append(f"{len(srams)} SRAMs, not 8")
    rows = {}
    for name, part in srams.items():
        rows.setdefault(part["y"], []).append((part["x"], name, part))
        if ORIENT.get(part["orient"]) not in ("R0", "MY"):
            faults.append(f"{name} is {ORIENT.get(part['orient'], part['orient'])}, not R0 or MY")
    if len(rows) != 2 or any(len(row) != 4 for row in rows.values()):
        faults.append(f"SRAMs stand in {len(rows)} rows of {sorted(len(row) for row in rows.values())}")
    channel = float(settings["sram_channel"])
    grid_x = float(settings["grid_x"])
    for y, row in rows.items():
        row.sort()
        if [ORIENT.get(part["orient"]) for _, _, part in row] != ["MY", "R0", "MY", "R0"]:
            faults.append(f"row at y {y:.2f} is not MY, R0, MY, R0 from west to east")
            continue
        for pair in (0, 2):
            gap = row[pair + 1][2]["x"] - box(row[pair][2], masters)[2]
            if abs(gap - channel) > grid_x:
                faults.append(f"pin channel of {gap:.2f} um between {row[pair][1]} and {row[pair + 1][1]}")
    if srams and min(part["y"] for part in srams.values()) < cly + float(settings["tracker_band"]):
        faults.append("the SRAM block reaches into the tracker band along the pin edge")
    report.check("orientation", faults, "two rows of MY and R0 pairs facing across "
                 f"{channel} um channels, north of a {settings['tracker_band']} um band")


# -----------------------------------------------------------------------------
# Slice top level
# -----------------------------------------------------------------------------


def host_port(name):
    for pattern, width in ((r"bisnp_data\[(\d+)\]", 64), (r"birsp_data\[(\d+)\]", 24)):
        match = re.fullmatch(pattern, name)
        if match:
            return int(match.group(1)) // width
    match = re.fullmatch(r"(?:bisnp_valid|bisnp_credit|birsp_valid|birsp_credit)\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def port_registers(design, masters, port):
    """Flops on a port's net, or one logic cell away from it; buffers and
    inverters that repair put in count as wire."""
    net_of = design.setdefault("net_of", {})
    if not net_of:
        for net, terms in design["nets"].items():
            for term in terms:
                net_of[term] = net
    if ("PIN", port) not in net_of:
        return []
    is_input = design["pins"][port]["direction"] == "INPUT"
    toward = "OUTPUT" if is_input else "INPUT"
    away = "INPUT" if is_input else "OUTPUT"

    def master_of(component):
        part = design["components"].get(component, {})
        return masters.get(part.get("master"), {"class": "", "pins": {}}), part.get("master") or ""

    def spread(nets):
        """The nets joined to these through buffers and inverters."""
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in design["nets"][net]:
                master, name = master_of(component)
                if component == "PIN" or not re.match(r"(BUF|HB|INV|CKINV)", name):
                    continue
                if master["pins"].get(pin) == away:
                    for other, direction in master["pins"].items():
                        if direction == toward and (component, other) in net_of:
                            pending.append(net_of[(component, other)])
        return seen

    def flops_on(nets):
        found = set()
        for net in nets:
            for component, pin in design["nets"][net]:
                master, name = master_of(component)
                if re.match(r"(DFF|SDF)", name) and master["pins"].get(pin) == away:
                    found.add(component)
        return found

    port_nets = spread([net_of[("PIN", port)]])
    found = flops_on(port_nets)
    for net in port_nets:
        for component, pin in design["nets"][net]:
            master, name = master_of(component)
            if component == "PIN" or re.match(r"(DFF|SDF|BUF|HB|INV|CKINV)", name) or master["class"].startswith("BLOCK"):
                continue
            if master["pins"].get(pin) != away:
                continue
            far = [net_of[(component, other)] for other, direction in master["pins"].items()
                   if direction == toward and (component, other) in net_of]
            found |= flops_on(spread(far))
    return sorted(found)


def check_slice(report, design, masters, settings):
    lx, ly, ux, uy = design["die"]
    clx, cly, cux, cuy = core_box(design, settings)
    bank_master = settings["bank_master"]
    egress_master = settings["egress_master"]
    banks = macros_of(design, masters, bank_master)
    bank_w, bank_h = masters[bank_master]["size"]

    # Outline: banks in two rows with the spine between them
    faults = []
    slots = tcl_list(settings["bank_slots"])
    placed = {}
    for name, row, column, orientation in zip(slots[0::4], slots[1::4], slots[2::4], slots[3::4]):
        part = banks.get(name)
        if part is None:
            faults.append(f"bank {name} not found")
            continue
        placed[(int(row), int(column))] = part
    spine = None
    if len(placed) == 4:
        spine = (box(placed[(0, 0)], masters)[3], placed[(1, 0)]["y"])
        if spine[1] - spine[0] < TARGETS["spine"]:
            faults.append(f"spine of {spine[1] - spine[0]:.2f} um, under {TARGETS['spine']} um")
        for row in (0, 1):
            gap = placed[(row, 1)]["x"] - box(placed[(row, 0)], masters)[2]
            if gap > TARGETS["channel"]:
                faults.append(f"channel of {gap:.2f} um between the banks of row {row}")
    aspect = max(ux - lx, uy - ly) / min(ux - lx, uy - ly)
    if aspect > TARGETS["aspect"]:
        faults.append(f"outline {ux - lx:.2f} x {uy - ly:.2f} um is not near square")
    report.check("utilization", faults, f"outline {ux - lx:.2f} x {uy - ly:.2f} um, spine "
                 f"{(spine[1] - spine[0]) if spine else 0:.2f} um, channels at most {TARGETS['channel']} um")

    check_keepout(report, design, masters, {bank_master, egress_master}, float(settings["macro_halo"]))

    # Pins: host ports on their bank's quarter of the north or south edge,
    # request west and control east, both on the spine
    faults = []
    request = tcl_list(settings["request_pins"])
    control = tcl_list(settings["control_pins"])
    count = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        edge, location = pin_edge(design, name)
        port = host_port(name)
        if port is not None:
            wanted = "north" if port < 8 else "south"
            west = (port % 8) < 4
            if edge != wanted:
                faults.append(f"{name} of host port {port} lies on the {edge} side")
            elif west != (location[0] < (lx + ux) / 2):
                faults.append(f"{name} of host port {port} is over the wrong bank")
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in request):
            wanted = "west"
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in control):
            wanted = "east"
        else:
            faults.append(f"{name} is in no pin group")
            continue
        if edge != wanted:
            faults.append(f"{name} lies on the {edge} side, not {wanted}")
        elif spine and not spine[0] - 1.0 <= location[1] <= spine[1] + 1.0:
            faults.append(f"{name} lies off the spine")
    report.check("pin-side", faults, f"{count} signal pins on their edges")

    # Banks R0 north of the spine and MX south of it, egress SRAMs at the
    # spine's ends with their pins toward the crossbar
    faults = []
    for name, row, column, orientation in zip(slots[0::4], slots[1::4], slots[2::4], slots[3::4]):
        part = banks.get(name)
        if part and ORIENT.get(part["orient"]) != orientation:
            faults.append(f"{name} is {ORIENT.get(part['orient'])}, not {orientation}")
        if part and orientation != ("R0" if int(row) == 1 else "MX"):
            faults.append(f"{name} faces away from the spine")
    egress = macros_of(design, masters, egress_master)
    if len(egress) != 4:
        faults.append(f"{len(egress)} egress SRAMs, not 4")
    for name, part in egress.items():
        west = part["x"] < (lx + ux) / 2
        if ORIENT.get(part["orient"]) != ("MY" if west else "R0"):
            faults.append(f"{name} has its pins away from the crossbar")
        if spine and not (spine[0] <= part["y"] and box(part, masters)[3] <= spine[1]):
            faults.append(f"{name} lies outside the spine")
        end = part["x"] - clx if west else cux - box(part, masters)[2]
        if end > (cux - clx) / 4:
            faults.append(f"{name} stands {end:.2f} um from the spine's end")
    report.check("orientation", faults, "banks R0 and MX facing the spine, egress SRAMs at its ends")

    # Host-port registers in the strip of their edge
    faults = []
    count = 0
    if len(placed) == 4:
        strips = {"north": (box(placed[(1, 0)], masters)[3], cuy), "south": (cly, placed[(0, 0)]["y"])}
        for name in design["pins"]:
            port = host_port(name)
            if port is None:
                continue
            low, high = strips["north" if port < 8 else "south"]
            for flop in port_registers(design, masters, name):
                count += 1
                lx_, ly_, ux_, uy_ = box(design["components"][flop], masters)
                if ly_ < low - 1e-3 or uy_ > high + 1e-3:
                    faults.append(f"{flop} of host port {port} lies outside its strip")
    report.check("strip", faults, f"{count} host-port registers in their strips")


def check_bank_chains(report, design):
    """The banks' chains run from the top's scan ports, through repair
    buffers at most."""
    faults = []
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    def reached(net):
        terms = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in design["nets"].get(current, []):
                terms.add((component, pin))
                master = design["components"].get(component, {}).get("master") or ""
                if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                    pending.append(net_of.get((component, "Y")))
        return terms

    for bank in range(4):
        for chain in range(8):
            index = 8 * bank + chain
            if (f"u_bank{bank}", f"scan_in[{chain}]") not in reached(net_of.get(("PIN", f"scan_in[{index}]"))):
                faults.append(f"scan_in[{index}] does not reach u_bank{bank}/scan_in[{chain}]")
            if ("PIN", f"scan_out[{index}]") not in reached(net_of.get((f"u_bank{bank}", f"scan_out[{chain}]"))):
                faults.append(f"u_bank{bank}/scan_out[{chain}] does not reach scan_out[{index}]")
    report.check("chain", faults, "32 bank chains run unbroken to their ports")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Placed layout against the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=("sf_bank", "sf_slice"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", help="default: signoff/LEVEL.limits.toml")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as a block's abstract")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lef_files = [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef")]
    limits_file = arguments.limits or f"signoff/{arguments.level}.limits.toml"
    try:
        masters = read_lef(lef_files + arguments.lef)
        settings = read_settings(arguments.settings)
        design = read_def(arguments.def_file)
        with open(limits_file, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, subprocess.CalledProcessError, AttributeError, ValueError, KeyError) as error:
        print(f"FAIL input: cannot read the inputs: {error}")
        return 1
    unknown = sorted({part["master"] for part in design["components"].values()
                      if part.get("master") and part["master"] not in masters})
    if unknown:
        print(f"FAIL input: no LEF for {', '.join(unknown[:10])}")
        return 1

    report = Report()
    if arguments.level == "sf_bank":
        check_bank(report, design, masters, settings)
    else:
        check_slice(report, design, masters, settings)
        check_bank_chains(report, design)
    check_chains(report, design, masters, settings)
    check_layers(report, design, settings, limits)
    print(f"{'FAIL' if report.failed else 'PASS'}: {arguments.level} floorplan, {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
