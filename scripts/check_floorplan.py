#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_PORTS = ("core_clk", "apb_clk")
INVERTER = re.compile(r"^(INV|CKINV)")
DEF_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MYR90": "FE", "MXR90": "FW"}


class Unreadable(Exception):
    pass


# SETTINGS
def read_settings_file(path, settings):
    text = Path(path).read_text()
    for match in re.finditer(r"^set\s+([A-Z][A-Z0-9_]*)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
        else:
            value = text[start:text.index("\n", start)]
        settings[match.group(1)] = value.strip()


def read_settings(paths):
    settings = {}
    for path in paths:
        read_settings_file(path, settings)
    path = paths[0]
    for name in ("CORE_UTILIZATION", "CORE_ASPECT_RATIO", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
                 "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "CORE_MARGIN", "MACRO_CELLS", "PDN_LAYERS", "SCAN_CHAINS_CORE", "SCAN_CHAINS_APB",
                 "SCAN_SYNC_FIRST_STAGE", "SLICE_BANKS", "UTILIZATION_GROWTH",
                 "PIN_ORDER_WEST", "PIN_ORDER_EAST", "MACRO_PIN_KEEPOUT", "SPARE_CONTROL_UNITS", "SPARE_CONTROL_TILE",
                 "SPARE_CONTROL_REGISTERS", "SPARE_CONTROL_BOUND"):
        if name not in settings:
            raise Unreadable(f"{path}: no setting {name}")
    return settings


# LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not macros:
        raise Unreadable("no LEF macros read")
    return macros


# DEF
def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END \1", text, re.M | re.S):
        sections[match.group(1)] = match.group(2)
    return sections


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise Unreadable(f"{path}: no {name} section")
    design = {"dbu": int(units.group(1)), "die": [int(value) for value in die.groups()]}

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x, y, x + count_x * step_x, y + max(count_y, 1) * max(step_y, 1)))
    if not rows:
        raise Unreadable(f"{path}: no rows")
    design["rows"] = rows

    components = {}
    for entry in sections["COMPONENTS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name] = {"master": master, "status": place.group(1) if place else "UNPLACED",
                            "x": int(place.group(2)) if place else None, "y": int(place.group(3)) if place else None,
                            "orient": place.group(4) if place else None}
    design["components"] = components

    pins = {}
    for entry in sections["PINS"].split(";\n"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", rest):
            design.setdefault("supply_pins", {})[name] = layer.group(1) if layer else None
            continue
        pins[name.replace("\\", "")] = {"net": net, "layer": layer.group(1) if layer else None,
                                        "x": int(place.group(2)) if place else None,
                                        "y": int(place.group(3)) if place else None}
    design["pins"] = pins

    nets = {}
    for entry in sections["NETS"].split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        nets[name] = {"connections": connections, "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", rest))}
    design["nets"] = nets

    # Supply wires, leaving out the metal of via stacks (their fill and via references).
    design["special_layers"] = set(re.findall(
        r"(?:ROUTED|NEW)\s+(\w+)\s+[1-9]\d*\s+\+\s+SHAPE\s+(?:STRIPE|RING|FOLLOWPIN|COREWIRE|BLOCKWIRE)\s+"
        r"\(\s*-?\d+\s+-?\d+\s*\)\s+\(", sections.get("SPECIALNETS", "")))
    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT(\s+\+\s+SOFT)?[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             sections.get("BLOCKAGES", "")):
        blockages.append((bool(match.group(1)), [int(value) for value in match.groups()[1:]]))
    design["blockages"] = blockages
    return design


# CHECKS
class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def box_of(component, lefs, dbu):
    width, height = lefs[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_outline(design, lefs, settings, stage, report):
    dbu = design["dbu"]
    die = design["die"]
    margin = round(float(settings["CORE_MARGIN"]) * dbu)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    rows = design["rows"]
    report.check(min(row[0] for row in rows) >= core[0] and max(row[2] for row in rows) <= core[2]
                 and min(row[1] for row in rows) >= core[1] and max(row[3] for row in rows) <= core[3],
                 "rows reach beyond the core")
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    # The level's settings give the outline: 2:1 with the long side east-west, or square for the derivative.
    ratio = float(settings["CORE_ASPECT_RATIO"])
    if ratio == 1.0:
        report.check(abs(width - height) < 1.0 / dbu, f"core {width:.2f} x {height:.2f} um is not square")
    else:
        report.check(width > height and abs(height / width - ratio) <= 0.02 * ratio,
                     f"core {width:.2f} x {height:.2f} um is not {1 / ratio:.0f}:1 with the long side east-west")

    cells = 0.0
    macros = 0.0
    for name, component in design["components"].items():
        if component["master"] not in lefs:
            raise Unreadable(f"no LEF for {component['master']} of {name}")
        if component["status"] == "UNPLACED":
            report.check(stage == "floorplan", f"{name} is not placed")
        if stage == "final" and FILL.match(component["master"]):
            continue
        size = lefs[component["master"]]["size"]
        area = size[0] * size[1]
        if lefs[component["master"]]["class"].startswith("BLOCK"):
            macros += area
        else:
            cells += area
    utilisation = 100.0 * (cells + macros) / (width * height)
    planned = float(settings["CORE_UTILIZATION"])
    growth = float(settings["UTILIZATION_GROWTH"])
    print(f"outline: core {width:.3f} x {height:.3f} um, cells {cells:.1f} um2, macros {macros:.1f} um2, "
          f"utilisation {utilisation:.1f}%")
    # The utilisation target holds at the floorplan and placement; the final figure, without filler,
    # decap and tap cells, is printed for the record.
    if stage != "final":
        report.check(planned - 1.0 <= utilisation <= planned + growth,
                     f"utilisation {utilisation:.1f}% outside {planned:.0f}% to {planned + growth:.0f}%")
    return core


def check_macros(design, lefs, settings, report):
    dbu = design["dbu"]
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
    macros = {name: component for name, component in design["components"].items()
              if lefs[component["master"]]["class"].startswith("BLOCK")}
    report.check(len(macros) == 9, f"{len(macros)} macros, not 9")
    boxes = {}
    for name, component in macros.items():
        report.check(component["orient"] in ("N", "FN"), f"macro {name} in orientation {component['orient']}, not R0 or MY")
        report.check(component["status"] in ("FIXED", "FIRM", "PLACED"), f"macro {name} is not placed")
        if component["master"] in ("fakeram7_256x256", "fakeram_256x128"):
            report.check(component["orient"] == "N", f"macro {name} does not face west")
        boxes[name] = box_of(component, lefs, dbu)
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            report.check(not overlaps(boxes[first], boxes[second]), f"macros {first} and {second} overlap")

    # Keep-outs: no cell in a halo or a hard placement blockage.
    keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes.values()]
    keepouts += [box for soft, box in design["blockages"] if not soft]
    inside = 0
    for name, component in design["components"].items():
        if name in macros or component["status"] == "UNPLACED":
            continue
        box = box_of(component, lefs, dbu)
        if any(overlaps(box, keepout) for keepout in keepouts):
            inside += 1
            if inside <= 5:
                report.check(False, f"cell {name} lies in a macro halo or a placement blockage")
    report.check(inside <= 5, f"{inside} cells in all lie in macro halos or placement blockages")


def read_pin_order(path):
    pins = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return pins


def check_pins(design, settings, root, report):
    pins = design["pins"]
    die = design["die"]
    middle = (die[1] + die[3]) / 2
    west = read_pin_order(root / settings["PIN_ORDER_WEST"])
    east = read_pin_order(root / settings["PIN_ORDER_EAST"])
    for name, pin in pins.items():
        report.check(pin["x"] is not None, f"pin {name} is not placed")
        report.check(pin["layer"] in SIGNAL_LAYERS, f"pin {name} on layer {pin['layer']}")
    listed = set(west) | set(east)
    report.check(len(listed) == len(west) + len(east), "a pin is listed twice in the pin orders")

    for side, order, x_edge, north_pattern, south_pattern in (
            ("west", west, die[0], r"^sp_in_", r"^(sp_out_|dem_)"),
            ("east", east, die[2], r"^tx_", r"^rx_")):
        previous = None
        for name in order:
            pin = pins.get(name)
            if not report.check(pin is not None and pin["x"] is not None, f"{side} pin {name} is missing"):
                continue
            report.check(abs(pin["x"] - x_edge) <= design["dbu"], f"pin {name} is not on the {side} edge")
            if re.match(north_pattern, name):
                report.check(pin["y"] > middle, f"pin {name} is not on the northern half of the {side} edge")
            elif re.match(south_pattern, name):
                report.check(pin["y"] < middle, f"pin {name} is not on the southern half of the {side} edge")
            else:
                report.check(False, f"pin {name} does not belong on the {side} edge")
            if previous is not None:
                report.check(pin["y"] < previous[1], f"pin {name} is not south of {previous[0]}: order broken")
            previous = (name, pin["y"])

    for name, pin in pins.items():
        if name in listed or pin["x"] is None:
            continue
        report.check(re.match(r"^(ld_|apb_|core_|scan_)", name) is not None, f"pin {name} belongs to no edge")
        report.check(abs(pin["y"] - die[3]) <= design["dbu"], f"pin {name} is not on the north edge")


def check_layers(design, settings, report):
    low = settings["MIN_ROUTING_LAYER"]
    high = settings["MAX_ROUTING_LAYER"]
    report.check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high),
                 f"signal routing layers {low} to {high} leave M1 to M7")
    supply = set(settings["PDN_LAYERS"].split())
    for name, layer in design.get("supply_pins", {}).items():
        report.check(layer in supply, f"supply pin {name} on {layer}")
    for layer in design["special_layers"]:
        report.check(layer in supply, f"supply wire on {layer}, outside {sorted(supply)}")
    for name, net in design["nets"].items():
        for layer in net["layers"]:
            report.check(layer in SIGNAL_LAYERS, f"net {name} routed on {layer}")


# PLACED CELLS
# The plan's size of placed cells, spare cells left out; a count more than the tolerance above it is a miss, which
# stands open while signoff/pending lists it under the level's key (placed-cells by default). A listed row that
# nothing fails is a fault too.
def check_cell_count(design, lefs, spares, planned, tolerance, root, report, key="placed-cells"):
    cells = sum(1 for name, component in design["components"].items()
                if not FILL.match(component["master"]) and not lefs[component["master"]]["class"].startswith("BLOCK")
                and name not in spares)
    above = 100.0 * (cells - planned) / planned
    print(f"cells: {cells} placed without spares, {above:+.1f}% against the plan's {planned}")
    pending = root / "signoff" / "pending"
    rows = pending.read_text().splitlines() if pending.exists() else []
    listed = any(row.split()[:1] == [key] for row in rows)
    if above <= tolerance:
        report.check(not listed, f"{key} is listed in {pending.relative_to(root)}, but the count meets the plan")
        return
    if listed:
        print(f"cells: open, listed as {key} in {pending.relative_to(root)}")
        return
    report.check(False, f"{cells} placed cells, {above:.1f}% above the plan's {planned}")


# SCAN CHAINS
def pin_index(design):
    pins_of_net = design["nets"]
    by_pin = {}
    for net, data in pins_of_net.items():
        for instance, pin in data["connections"]:
            by_pin[(instance, pin)] = net
    return by_pin


def clock_root(design, lefs, by_pin, drivers, instance):
    for _ in range(32):
        net = by_pin.get((instance, "CLK"))
        if net is None:
            return None
        port = [pin for owner, pin in design["nets"][net]["connections"] if owner == "PIN"]
        if port:
            return port[0]
        driver = drivers.get(net)
        if driver is None:
            return None
        master = design["components"][driver]["master"]
        if master.startswith("ICG"):
            instance = driver
        elif REPEATER.match(master):
            net = by_pin.get((driver, "A"))
            port = [pin for owner, pin in design["nets"].get(net, {"connections": []})["connections"] if owner == "PIN"]
            if port:
                return port[0]
            instance = None
            for owner, pin in design["nets"][net]["connections"]:
                if owner != "PIN" and owner in design["components"] and \
                        lefs[design["components"][owner]["master"]]["pins"].get(pin) == "OUTPUT":
                    instance = owner
            if instance is None:
                return None
            if design["components"][instance]["master"].startswith("ICG"):
                continue
            by_pin[(instance, "CLK")] = by_pin.get((instance, "A"))
        else:
            return None
    return None


# Scan inputs on a net, also behind buffers and inverters that repair put in. A flop that drives a wide
# control net can reach its successor through a buffer tree of hundreds of nets.
def scan_loads(design, loads, by_pin, net):
    found = []
    nets = [net]
    for _ in range(4096):
        if not nets:
            break
        current = nets.pop()
        for owner, pin in loads.get(current, []):
            master = design["components"][owner]["master"]
            if pin == "SI":
                found.append(owner)
            elif pin == "A" and REPEATER.match(master):
                output = by_pin.get((owner, "Y"))
                if output is not None:
                    nets.append(output)
    return found


def net_ends(design, lefs):
    drivers = {}
    loads = {}
    for net, data in design["nets"].items():
        for owner, pin in data["connections"]:
            if owner == "PIN":
                continue
            direction = lefs[design["components"][owner]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = owner
            else:
                loads.setdefault(net, []).append((owner, pin))
    return drivers, loads


# Each flop's chain, place on it from the scan input and the chain's length
def check_chains(design, lefs, settings, by_pin, drivers, loads, report):
    positions = {}
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    core_count = int(settings["SCAN_CHAINS_CORE"])
    total = core_count + int(settings["SCAN_CHAINS_APB"])
    sync = re.compile(settings["SCAN_SYNC_FIRST_STAGE"])
    seen = set()
    lengths = {"core_clk": [], "apb_clk": []}
    for index in range(total):
        port_net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        out_net = design["pins"].get(f"scan_out[{index}]", {}).get("net")
        if not report.check(port_net is not None and out_net is not None, f"scan ports of chain {index} are missing"):
            continue
        chain = []
        net = port_net
        while True:
            following = scan_loads(design, loads, by_pin, net)
            if not following:
                break
            if not report.check(len(following) == 1, f"chain {index} forks at net {net}"):
                break
            flop = following[0]
            if not report.check(flop not in seen, f"chain {index} meets {flop} twice"):
                break
            seen.add(flop)
            chain.append(flop)
            net = by_pin.get((flop, "QN"))
            if net is None:
                break
        if not report.check(chain, f"chain {index} holds no flop"):
            continue
        positions.update((flop, (index, place, len(chain))) for place, flop in enumerate(chain, 1))
        ends = False
        reached = [net]
        for _ in range(16):
            if out_net in reached:
                ends = True
                break
            reached = [by_pin.get((owner, "Y")) for current in reached for owner, pin in loads.get(current, [])
                       if pin == "A" and REPEATER.match(design["components"][owner]["master"])]
        report.check(ends, f"chain {index} does not end on scan_out[{index}]")
        report.check(not sync.search(chain[-1].replace("\\", "")), f"chain {index} ends on synchroniser flop {chain[-1]}")
        domains = {clock_root(design, lefs, by_pin, drivers, flop) for flop in chain}
        wanted = "core_clk" if index < core_count else "apb_clk"
        report.check(domains == {wanted}, f"chain {index} is clocked by {sorted(map(str, domains))}, not {wanted}")
        lengths[wanted].append(len(chain))
    report.check(seen == flops, f"{len(flops - seen)} scan flops are on no chain")
    core_lengths = lengths["core_clk"]
    if core_lengths:
        report.check(max(core_lengths) - min(core_lengths) <= 1,
                     f"core chains are not balanced: {min(core_lengths)} to {max(core_lengths)} flops")
    print(f"chains: {len(core_lengths)} on core_clk of {min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops, "
          f"{len(lengths['apb_clk'])} on apb_clk of {sum(lengths['apb_clk'])} flops")
    return positions


# Bank patterns of the settings, a Tcl list of regular expressions
def slice_patterns(value):
    items = re.findall(r"\{([^{}]*)\}|([^\s{}]+)", value)
    if not items or re.sub(r"\{[^{}]*\}|[^\s{}]+", "", value).strip():
        raise Unreadable(f"SLICE_BANKS is not a list of patterns: {value!r}")
    return [re.compile(braced or bare) for braced, bare in items]


# A register's bank, its name without the escapes and the bit indices; a register without indices is a bank
# of its own.
def slice_bank(name):
    plain = name.replace("\\", "")
    match = re.match(r"^(.*?)((?:\[\d+\])+)[^\[\]]*$", plain) or re.match(r"^([^$\[\]]+)(?:\$[^\[\]]*)?$", plain)
    return match.group(1) if match else None


# SLICE BANDS
# The placement records each datapath register's band beside its DEF. Every register of a
# bank that the settings select must be listed, lie inside its band, and the slices of a bank
# must run in order, and the record lists no other register. A pattern that selects no
# register names a bank that is gone. Returns the bands and the selected registers.
def check_slices(design, lefs, settings, record, report):
    patterns = slice_patterns(settings["SLICE_BANKS"])
    if not record.exists():
        raise Unreadable(f"no slice record {record}")
    bands = {}
    for line in record.read_text().splitlines()[1:]:
        name, bank, kind, slice_number, x0, y0, x1, y1 = line.split("\t")
        bands[name] = (bank, int(slice_number), float(x0), float(y0), float(x1), float(y1))
    dbu = design["dbu"]
    inside = 0
    heights = {}
    selected = {pattern.pattern: 0 for pattern in patterns}
    registers = set()
    for name, component in design["components"].items():
        if not component["master"].startswith(("SDF", "DFF")):
            continue
        bank = slice_bank(name)
        selecting = [pattern for pattern in patterns if bank is not None and pattern.search(bank)]
        if not selecting:
            continue
        selected[selecting[0].pattern] += 1
        registers.add(name)
        if not report.check(name in bands, f"register {name} has no slice band"):
            continue
        bank, slice_number, x0, y0, x1, y1 = bands[name]
        cell = box_of(component, lefs, dbu)
        if report.check(round(x0 * dbu) <= cell[0] and cell[2] <= round(x1 * dbu) and round(y0 * dbu) <= cell[1]
                        and cell[3] <= round(y1 * dbu), f"register {name} lies outside its band"):
            inside += 1
        heights.setdefault(bank, []).append((slice_number, (y0 + y1) / 2))
    for bank, items in heights.items():
        items.sort()
        report.check(all(first[1] <= second[1] for first, second in zip(items, items[1:])),
                     f"slices of {bank} are not in order")
    print(f"slices: {inside} of {sum(selected.values())} registers of {len(heights)} banks inside their bands")
    for pattern, count in selected.items():
        report.check(count > 0, f"slice pattern {pattern} selects no register")
    for name in sorted(set(bands) - registers):
        report.check(False, f"slice record lists {name}, which is no selected register of the layout")
    return {tuple(round(value * dbu) for value in band[2:]) for band in bands.values()}, registers


# SPARE CELLS
# The placement records every spare cell, FIXED, beside its DEF, and the record alone says which cells are
# spares, of which cluster, and what each one is: a cell that it does not list is no spare, whatever its name.
# No later stage may size, move or remove one, the logic stays tied off with open outputs, and every spare flop
# is clocked, on a chain and on the scan enable.
def read_spares(path, lefs):
    if not path.exists():
        raise Unreadable(f"no spare record {path}")
    lines = path.read_text().splitlines()
    if lines[:1] != ["cluster\tkind\tclock\tinstance\tcell\tx\ty\torient"]:
        raise Unreadable(f"{path}: no header line")
    spares = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 8 or fields[7] not in DEF_ORIENTS:
            raise Unreadable(f"{path}: unreadable line {line!r}")
        cluster, kind, clock, name, master, x, y, orient = fields
        if name in spares:
            raise Unreadable(f"{path}: {name} is listed twice")
        if master not in lefs:
            raise Unreadable(f"{path}: no LEF for {master} of {name}")
        spares[name] = {"cluster": int(cluster), "kind": kind, "clock": clock, "master": master,
                        "role": spare_role(lefs[master], master), "x": float(x), "y": float(y),
                        "orient": DEF_ORIENTS[orient]}
    if not spares:
        raise Unreadable(f"{path}: no spare cells")
    return spares


# A recorded cell is a flop if it is a scan flop and a tie cell if it has no input, by its master.
def spare_role(macro, master):
    if master.startswith("SDF"):
        return "flop"
    if "INPUT" not in macro["pins"].values():
        return "tie"
    return "logic"


# Nets that scan_en reaches through buffers and inverters, each with the count of inverters on the way modulo 2
def scan_enable_nets(design, loads, by_pin):
    port_net = design["pins"].get("scan_en", {}).get("net")
    if port_net is None:
        return {}
    parity = {port_net: 0}
    nets = [port_net]
    while nets:
        current = nets.pop()
        for owner, pin in loads.get(current, []):
            master = design["components"][owner]["master"]
            output = by_pin.get((owner, "Y"))
            if pin == "A" and REPEATER.match(master) and output is not None and output not in parity:
                parity[output] = parity[current] ^ (1 if INVERTER.match(master) else 0)
                nets.append(output)
    return parity


# Each cluster's tie net: driven by its one recorded tie cell alone, and loaded only by inputs of its own
# cluster's spares, logic inputs and flop data. A fix may take inputs off it. An input of a spare that the ECO
# took may stay on it (an inverter of the tie-low gives a logic one), and is compared with the ECO record later.
def check_tie_nets(design, lefs, spares, taken, by_pin, report):
    components = design["components"]
    ties = {}
    for name, spare in spares.items():
        ties.setdefault(spare["cluster"], [])
        if spare["role"] == "tie":
            ties[spare["cluster"]].append(name)
    tie_nets = {}
    held = held_taken = 0
    for cluster, names in sorted(ties.items()):
        if not report.check(len(names) == 1, f"cluster {cluster} has {len(names)} tie cells in the spare record, not 1"):
            continue
        tie = names[0]
        if tie not in components:  # missing, which fails below
            continue
        outputs = [pin for pin, direction in lefs[spares[tie]["master"]]["pins"].items() if direction == "OUTPUT"]
        net = by_pin.get((tie, outputs[0])) if len(outputs) == 1 else None
        if not report.check(net is not None, f"tie cell {tie} of cluster {cluster} drives no net"):
            continue
        output = outputs[0]
        tie_nets[cluster] = net
        for owner, pin in design["nets"][net]["connections"]:
            if (owner, pin) == (tie, output):
                continue
            if owner == "PIN":
                report.check(False, f"tie net {net} of cluster {cluster} reaches port {pin}")
                continue
            direction = lefs[components[owner]["master"]]["pins"].get(pin)
            spare = spares.get(owner)
            if direction != "INPUT":
                report.check(False, f"tie net {net} of cluster {cluster} is also driven by {owner} pin {pin}")
            elif spare is None:
                report.check(False, f"tie net {net} of cluster {cluster} reaches {owner} pin {pin}, which is no spare")
            elif spare["cluster"] != cluster:
                report.check(False, f"tie net {net} of cluster {cluster} reaches {owner} pin {pin}, a spare of "
                                    f"cluster {spare['cluster']}")
            elif spare["role"] == "flop" and pin != "D":
                report.check(False, f"tie net {net} of cluster {cluster} reaches spare flop {owner} on pin {pin}, "
                                    f"not D")
            elif owner in taken:
                held_taken += 1
            else:
                held += 1
    return tie_nets, held, held_taken


def check_spares(design, lefs, settings, spares, eco, bands, by_pin, drivers, loads, positions, report):
    dbu = design["dbu"]
    components = design["components"]
    tie_nets, held, held_taken = check_tie_nets(design, lefs, spares, eco or {}, by_pin, report)
    enable_nets = scan_enable_nets(design, loads, by_pin)
    flops = [name for name, spare in spares.items() if spare["role"] == "flop"]
    report.check(not flops or enable_nets, "no scan_en port for the spare flops' scan enable")
    at_place = {}
    for name, component in components.items():
        if component["x"] is not None and name not in spares:
            at_place.setdefault((component["x"], component["y"], component["master"]), []).append(name)
    enabled = 0
    used = set()
    for name, spare in spares.items():
        component = components.get(name)
        if component is None:
            others = at_place.get((round(spare["x"] * dbu), round(spare["y"] * dbu), spare["master"]), [])
            report.check(False, f"spare {name} is missing from the layout" + (
                f", but {others[0]} of its cell {spare['master']} stands at its recorded place" if others else ""))
            continue
        report.check(component["master"] == spare["master"], f"spare {name} is resized to {component['master']}")
        where = "no place" if component["x"] is None else \
            f"{component['x'] / dbu:.3f} {component['y'] / dbu:.3f} um {component['orient']}"
        report.check((component["x"], component["y"], component["orient"]) ==
                     (round(spare["x"] * dbu), round(spare["y"] * dbu), spare["orient"]),
                     f"spare {name} is moved to {where}, recorded at {spare['x']:.3f} {spare['y']:.3f} um {spare['orient']}")
        report.check(component["status"] == "FIXED", f"spare {name} is {component['status']}, not FIXED")

        # Connections
        # A cluster without its tie net has failed above, so its inputs are not compared with it.
        tie = tie_nets.get(spare["cluster"])
        row = eco.get(name) if eco is not None else None
        if eco is not None and spare["role"] != "tie" and spare_taken(design, lefs, spares, by_pin, name, tie):
            used.add(name)
            report.check(row is not None, f"spare {name} is taken in the layout but missing from the ECO record")
        if row is not None and spare["role"] != "tie" and \
                report.check(name in used, f"ECO record names spare {name}, which the layout leaves unused"):
            for pin, net in sorted(row["pins"].items()):
                actual = by_pin.get((name, pin))
                report.check(same_net(actual, net), f"spare {name} has pin {pin} on {actual}, the ECO record "
                                                    f"gives {net}")
        if spare["role"] == "flop":
            report.check(tie is None or row is not None or by_pin.get((name, "D")) == tie,
                         f"spare flop {name} has its D off {tie}")
            clock = clock_root(design, lefs, by_pin, drivers, name)
            report.check(clock == spare["clock"], f"spare flop {name} is clocked from {clock}, not {spare['clock']}")
            report.check(name in positions, f"spare flop {name} is on no scan chain")
            enable = by_pin.get((name, "SE"))
            if not report.check(enable is not None, f"spare flop {name} has no scan enable"):
                continue
            if not report.check(enable in enable_nets, f"spare flop {name} has its scan enable on {enable}, "
                                                       f"off the scan_en network"):
                continue
            if report.check(enable_nets[enable] == 0, f"spare flop {name} has its scan enable on {enable}, which "
                                                      f"scan_en reaches through an odd number of inverters"):
                enabled += 1
        elif spare["role"] == "logic" and row is None:
            for pin, direction in lefs[component["master"]]["pins"].items():
                net = by_pin.get((name, pin))
                if direction == "INPUT":
                    report.check(tie is None or net == tie, f"spare {name} has input {pin} on {net}, not {tie}")
                elif direction == "OUTPUT":
                    report.check(net is None, f"spare {name} drives net {net}")

    # Keep-outs: slice bands, macros and the strip in front of each macro's pin edge
    keepout = round(float(settings["MACRO_PIN_KEEPOUT"]) * dbu)
    blocked = [("a slice band", band) for band in bands]
    for macro, component in components.items():
        if lefs[component["master"]]["class"].startswith("BLOCK"):
            box = box_of(component, lefs, dbu)
            edge = box[0] - keepout if component["orient"] == "N" else box[2]
            blocked += [(f"macro {macro}", box), (f"the pin keep-out of {macro}", (edge, box[1], edge + keepout, box[3]))]
    area = cell_area = 0.0
    cells = placed = 0
    clusters = set()
    for name, component in components.items():
        size = lefs[component["master"]]["size"]
        if FILL.match(component["master"]) or lefs[component["master"]]["class"].startswith("BLOCK"):
            continue
        placed += 1
        cell_area += size[0] * size[1]
        if name not in spares:
            continue
        cells += 1
        clusters.add(spares[name]["cluster"])
        area += size[0] * size[1]
        if component["x"] is not None:
            box = box_of(component, lefs, dbu)
            for what, other in blocked:
                if not report.check(not overlaps(box, other), f"spare {name} lies in {what}"):
                    break
    share = 100.0 * area / cell_area if cell_area else math.inf
    print(f"spares: {cells} cells in {len(clusters)} clusters, {area:.1f} um2, {share:.2f}% of cell area, "
          f"{100.0 * cells / max(placed, 1):.2f}% of placed cells")
    print(f"spare nets: {len(tie_nets)} tie nets holding {held} spare inputs, {enabled} of {len(flops)} spare flops "
          f"on the scan_en network")
    report.check(share <= 1.0, f"spare cells take {share:.2f}% of cell area, above 1%")
    if eco is not None:
        print(f"eco spares: {len(eco)} in the record with {held_taken} of their inputs on tie nets, {len(used)} taken "
              f"in the layout in {len({spares[name]['cluster'] for name in used})} clusters")


# ECO SPARES
# The ECO's edit stage records each spare that it takes, with every signal pin as connected after the ECO
# (PIN=net, an open pin as PIN=). Each row must name a logic spare or spare flop of the placement record, with its
# cell and cluster, and list exactly the signal pins of that cell. Its role and distance are read but not held.
def read_eco_spares(path):
    if not path.exists():
        raise Unreadable(f"no ECO spare record {path}")
    lines = path.read_text().splitlines()
    if lines[:1] != ["instance\tcell\tcluster\trole\tpins\tdistance_um"]:
        raise Unreadable(f"{path}: no header line")
    taken = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6 or not re.fullmatch(r"\d+", fields[2]) or not re.fullmatch(r"\d+(\.\d*)?", fields[5]):
            raise Unreadable(f"{path}: unreadable line {line!r}")
        name, master, cluster, _, pins, _ = fields
        if name in taken:
            raise Unreadable(f"{path}: {name} is listed twice")
        connections = {}
        for pair in pins.split():
            pin, equals, net = pair.partition("=")
            if not pin or not equals or pin in connections:
                raise Unreadable(f"{path}: unreadable pin {pair!r} of {name}")
            connections[pin] = net or None
        taken[name] = {"master": master, "cluster": int(cluster), "pins": connections}
    return taken


def check_eco_record(lefs, spares, eco, report):
    for name, row in sorted(eco.items()):
        spare = spares.get(name)
        if not report.check(spare is not None, f"ECO record names {name}, which is no spare of the placement record"):
            continue
        report.check(spare["role"] != "tie", f"ECO record names tie cell {name}, which no ECO may take")
        report.check(row["master"] == spare["master"], f"ECO record gives {name} as {row['master']}, the placement "
                                                       f"record as {spare['master']}")
        report.check(row["cluster"] == spare["cluster"], f"ECO record puts {name} in cluster {row['cluster']}, the "
                                                         f"placement record in cluster {spare['cluster']}")
        signal = sorted(pin for pin, direction in lefs[spare["master"]]["pins"].items()
                        if direction in ("INPUT", "OUTPUT"))
        report.check(sorted(row["pins"]) == signal, f"ECO record lists pins {' '.join(sorted(row['pins']))} of "
                                                    f"{name}, its cell has {' '.join(signal)}")


# A spare is taken once an input leaves its tie net or an output drives a load. A spare flop always drives its
# chain, so loads of its QN count only where they are not scan inputs, a scan output or an ordinary repeater.
def spare_taken(design, lefs, spares, by_pin, name, tie):
    flop = spares[name]["role"] == "flop"
    for pin, direction in lefs[design["components"][name]["master"]]["pins"].items():
        net = by_pin.get((name, pin))
        if direction == "INPUT" and tie is not None and net != tie and (not flop or pin == "D"):
            return True
        if direction != "OUTPUT" or net is None:
            continue
        if not flop:
            return True
        for owner, load in design["nets"][net]["connections"]:
            if owner == name or load == "SI" or (owner == "PIN" and load.startswith("scan_out")):
                continue
            if owner != "PIN" and owner not in spares and load == "A" and \
                    REPEATER.match(design["components"][owner]["master"]):
                continue
            return True
    return False


# The record may carry a net name with or without the escapes of the DEF.
def same_net(first, second):
    return (first or "").replace("\\", "") == (second or "").replace("\\", "")


# Every control tile (SPARE_CONTROL_TILE squares from the core's corner holding SPARE_CONTROL_REGISTERS or more
# control registers of one clock) has a spare flop of that clock near its registers' centroid. The datapath
# registers of the slice bands are no control registers, whatever their unit. A flop that the ECO took no longer
# counts.
def check_spare_control(design, lefs, settings, core, spares, taken, slice_registers, by_pin, drivers, report):
    dbu = design["dbu"]
    tile = float(settings["SPARE_CONTROL_TILE"]) * dbu
    bound = float(settings["SPARE_CONTROL_BOUND"])
    control = re.compile("^(" + "|".join(map(re.escape, settings["SPARE_CONTROL_UNITS"].split())) + r")\.")
    tiles = {}
    spare_flops = []
    for name, component in design["components"].items():
        if not component["master"].startswith("SDF") or component["x"] is None:
            continue
        spare = name in spares and spares[name]["role"] == "flop"
        if name in taken or (not spare and (name in spares or name in slice_registers or not control.match(name))):
            continue
        box = box_of(component, lefs, dbu)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        clock = clock_root(design, lefs, by_pin, drivers, name)
        if spare:
            spare_flops.append((clock, centre))
        else:
            key = (int((centre[0] - core[0]) // tile), int((centre[1] - core[1]) // tile), clock)
            tiles.setdefault(key, []).append(centre)
    worst = None
    count = 0
    for (column, row, clock), centres in sorted(tiles.items(), key=str):
        if len(centres) < int(settings["SPARE_CONTROL_REGISTERS"]):
            continue
        count += 1
        x = sum(centre[0] for centre in centres) / len(centres)
        y = sum(centre[1] for centre in centres) / len(centres)
        distance = min((math.hypot(spot[0] - x, spot[1] - y) for owner, spot in spare_flops if owner == clock),
                       default=math.inf) / dbu
        report.check(distance <= bound, f"control tile {column},{row} of {clock} at {x / dbu:.1f} {y / dbu:.1f} um "
                                         f"has no spare flop of its clock within {bound:g} um (nearest {distance:.1f} um)")
        if worst is None or distance > worst[0]:
            worst = (distance, column, row, clock)
    if report.check(worst is not None, "no control tile found"):
        print(f"spare flops: {count} control tiles, worst tile {worst[1]},{worst[2]} of {worst[3]} at "
              f"{worst[0]:.1f} um from its nearest spare flop (bound {bound:g} um)")


def write_spare_table(design, lefs, spares, eco, positions, path):
    dbu = design["dbu"]
    clusters = {}
    for name, spare in spares.items():
        clusters.setdefault(spare["cluster"], []).append(name)
    rows = []
    mixes = set()
    for cluster, names in sorted(clusters.items()):
        boxes = [box_of(design["components"][name], lefs, dbu) for name in names]
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2 / dbu
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2 / dbu
        counts = {}
        taken = {}
        for name in names:
            cell = spares[name]["master"].split("_ASAP7")[0]
            counts[cell] = counts.get(cell, 0) + 1
            if eco is not None and name in eco:
                taken[cell] = taken.get(cell, 0) + 1
        mixes.add(", ".join(f"{number} {cell}" for cell, number in counts.items()))
        flops = [f"``scan_in[{positions[name][0]}]``, {positions[name][1]} of {positions[name][2]}"
                 for name in sorted(names) if spares[name]["role"] == "flop"]
        first = spares[names[0]]
        label = f"``{os.path.commonprefix(names)}*``" if os.path.commonprefix(names) else str(cluster)
        row = [label, first["kind"], f"{x:.1f}, {y:.1f}", len(names), f"``{first['clock']}``", "; ".join(flops)]
        if eco is not None:
            row += [", ".join(f"{number} {cell}" for cell, number in taken.items()) or "none",
                    len(names) - sum(taken.values())]
        rows.append(row)
    source = "the final layout" if eco is None else "the ECO layout and its spare record"
    lines = [f".. Generated by scripts/check_floorplan.py --spare-table from {source}; do not edit.", ""]
    if len(mixes) == 1:
        lines += [f"Each cluster holds {mixes.pop()}, all at LVT.", ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    headings = ["Cluster", "Kind", "Centre (um)", "Cells", "Clock of its flops", "Flops: chain and place from its scan input"]
    if eco is not None:
        headings += ["Taken by the ECO", "Left unused"]
    for row in [headings] + rows:
        lines += [f"   {'*' if index == 0 else ' '} - {value}" for index, value in enumerate(row)]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=("floorplan", "place", "final"), required=True)
    parser.add_argument("--slices", help="the placement's record of slice bands (default: beside the DEF)")
    parser.add_argument("--spares", help="the placement's record of spare cells (default: 2_place_spares.tsv beside the DEF)")
    parser.add_argument("--eco-spares", help="the ECO's record of the spare cells it takes; the rest stay unused")
    parser.add_argument("--spare-table", help="writes the spare clusters as a reStructuredText table after a pass")
    parser.add_argument("--cells", type=int, help="the plan's size of placed cells, needed at the final stage")
    parser.add_argument("--cells-tolerance", type=float, default=2.0, help="percent above the plan that passes")
    parser.add_argument("--cells-key", default="placed-cells", help="the key of the level's row in signoff/pending")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"],
                        help="the flow's settings, and a level's own read after them")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    arguments = parser.parse_args()
    if arguments.spare_table and arguments.stage == "floorplan":
        parser.error("--spare-table needs the place or final stage")
    if arguments.eco_spares and arguments.stage == "floorplan":
        parser.error("--eco-spares needs the place or final stage")
    root = Path(arguments.settings[0]).resolve().parent.parent
    report = Report()
    try:
        settings = read_settings(arguments.settings)
        if not arguments.platform:
            raise Unreadable("no platform folder: set PLATFORM_DIR or give --platform")
        lef_folder = Path(arguments.platform) / "lef"
        lefs = read_lefs(sorted(lef_folder.glob("asap7sc7p5t_28_*_1x_*.lef"))
                         + [lef_folder / f"{macro}.lef" for macro in settings["MACRO_CELLS"].split()])
        design = read_def(arguments.def_file)
        core = check_outline(design, lefs, settings, arguments.stage, report)
        check_macros(design, lefs, settings, report)
        check_pins(design, settings, root, report)
        check_layers(design, settings, report)
        if arguments.stage in ("place", "final"):
            record = Path(arguments.slices) if arguments.slices else \
                Path(arguments.def_file).with_name(Path(arguments.def_file).stem + "_slices.tsv")
            by_pin = pin_index(design)
            drivers, loads = net_ends(design, lefs)
            positions = check_chains(design, lefs, settings, by_pin, drivers, loads, report)
            bands, slice_registers = check_slices(design, lefs, settings, record, report)
            spares = read_spares(Path(arguments.spares) if arguments.spares else
                                 Path(arguments.def_file).with_name("2_place_spares.tsv"), lefs)
            eco = read_eco_spares(Path(arguments.eco_spares)) if arguments.eco_spares else None
            if eco is not None:
                check_eco_record(lefs, spares, eco, report)
            check_spares(design, lefs, settings, spares, eco, bands, by_pin, drivers, loads, positions, report)
            check_spare_control(design, lefs, settings, core, spares, eco or {}, slice_registers, by_pin, drivers,
                                report)
        if arguments.stage == "final":
            if arguments.cells is None:
                raise ValueError("the final stage needs the plan's size of placed cells (--cells)")
            check_cell_count(design, lefs, spares, arguments.cells, arguments.cells_tolerance, root, report,
                             arguments.cells_key)
    except (Unreadable, OSError, KeyError, ValueError, TypeError) as error:
        print(f"FLOORPLAN CHECK CANNOT RUN: {error}")
        return 2
    # At most five findings of each kind, so that one kind does not hide the others
    shown = {}
    for failure in report.failures:
        kind = re.sub(r"\S*[\[\]._]\S*|\d+(\.\d+)?", "#", failure)
        shown[kind] = shown.get(kind, 0) + 1
        if shown[kind] <= 5:
            print(f"FAIL {failure}")
    if report.failures:
        print(f"FLOORPLAN CHECK FAIL: {len(report.failures)} findings")
        return 1
    if arguments.spare_table:
        write_spare_table(design, lefs, spares, eco, positions, arguments.spare_table)
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
