#!/usr/bin/env python3
import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import picture  # noqa: E402

# CLASSES
# Cells of the synthesis netlist keep their names through the layout, and each step of the layout gives the
# cells it adds a prefix of its own.
SYNTHESIS_LOGIC = "synthesis logic"
SYNTHESIS_REGISTERS = "synthesis registers"
PORT_BUFFERS = "port buffers"
SCAN_ENABLE = "scan-enable tree"
REBUFFER = "repair buffers, rebuffer"
LOAD_SLEW = "repair buffers, load_slew"
REBUILT = "rebuilt logic, remap"
CLOCK_TREE = "clock tree"
HOLD = "hold cells"
SPARES = "spare cells"
OTHERS = "others"
LAYOUT_CLASSES = [
    (PORT_BUFFERS, re.compile(r"^(input|output)\d+$|^scan_(in|out)_\d+_buffer$")),
    (SCAN_ENABLE, re.compile(r"^scan_enable_")),
    (REBUFFER, re.compile(r"^rebuffer\d+$")),
    (LOAD_SLEW, re.compile(r"^load_slew\d+$")),
    (REBUILT, re.compile(r"^remap\d+$")),
    (CLOCK_TREE, re.compile(r"^clkbuf_")),
    (HOLD, re.compile(r"^hold\d+$")),
    (SPARES, re.compile(r"^spare_\d+_")),
]
CLASSES = [SYNTHESIS_LOGIC, SYNTHESIS_REGISTERS] + [name for name, _ in LAYOUT_CLASSES] + [OTHERS]
REGISTER = re.compile(r"^(DFF|SDF)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
SYNTHESIS_BUFFER = re.compile(r"^(BUF|HB)")
REPAIR = {REBUFFER, LOAD_SLEW}
LAYOUT_REPEATERS = {PORT_BUFFERS, SCAN_ENABLE, REBUFFER, LOAD_SLEW, CLOCK_TREE, HOLD}
# Of the synthesis cells only the buffers pass a net on, since its inverters are logic.
ALL_REPEATERS = LAYOUT_REPEATERS | {SYNTHESIS_LOGIC}
UNIT_COLUMNS = [names[0].removeprefix("u_") for _, names, _ in picture.UNITS] + ["none"]

# LIMITS OF THE ANALYSES
SLEW_LIMIT = 320.0  # ps, the SS libraries' max_transition
# A net is judged against this share of its slew limit, because the spanning-tree estimate read low: with
# buffers taken out of nets that met 320 ps by it, the placement's timer found slews up to 351 ps.
SLEW_SHARE = 0.8
INPUT_SLEW = 80.0  # ps, at a driver's input when its output slew is judged
FANOUT_HIGH = 32
LONG_WIRE = 60.0  # um, driver to farthest load
NEAR_PIN = 5.0  # um, port pin to its single load
ENABLE_BUFFERS = ["BUFx4_ASAP7_75t_R", "BUFx8_ASAP7_75t_R", "BUFx12f_ASAP7_75t_R"]


class Unreadable(Exception):
    pass


# LIBRARY VIEWS
def read_lef_pins(paths):
    """Direction and centre in um of every pin of every LEF macro."""
    pins = collections.defaultdict(dict)
    for path in paths:
        cell = pin = None
        direction = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
            elif words[0] == "PIN" and cell:
                pin, direction = words[1], None
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
                pins[cell][pin] = (direction, None)
            elif words[0] == "RECT" and pin and pins[cell][pin][1] is None:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[cell][pin] = (direction, ((x0 + x1) / 2, (y0 + y1) / 2))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not pins:
        raise Unreadable("no LEF macros read")
    return pins


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def read_table(body):
    first = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
    second = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
    values = body.find("values")
    if not first or values < 0:
        return None
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", body[values:])]
    return numbers(first.group(1)), numbers(second.group(1)) if second else None, rows


def read_liberty_cell(text, time_scale, cap_scale):
    pins = {}
    groups = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", text))
    for group, following in zip(groups, groups[1:] + [None]):
        body = text[group.end():following.start() if following else len(text)]
        name = group.group(2) + ("[*]" if group.group(1) == "bus" else "")
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        cap = re.search(r"\bcapacitance\s*:\s*([\d.]+)", body)
        max_cap = re.search(r"\bmax_capacitance\s*:\s*([\d.]+)", body)
        tables = []
        for table in re.finditer(r"\b(?:rise|fall)_transition\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
            parsed = read_table(table.group(1))
            if parsed:
                slews, loads, rows = parsed
                if loads is None:
                    slews, loads, rows = [INPUT_SLEW / time_scale], slews, rows
                tables.append(([slew * time_scale for slew in slews], [load * cap_scale for load in loads],
                               [[value * time_scale for value in row] for row in rows]))
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "cap": float(cap.group(1)) * cap_scale if cap else 0.0,
            "max_cap": float(max_cap.group(1)) * cap_scale if max_cap else None,
            "tables": tables,
        }
    return pins


def read_liberty(paths, wanted):
    """Pins of the wanted cells: direction, input capacitance and output transition tables, in fF and ps."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        time_scale = 1000.0 if re.search(r"time_unit\s*:\s*\"1ns\"", text) else 1.0
        cap_scale = 1000.0 if re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf", text, re.I) else 1.0
        cell = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
        starts = [(match.start(), match.group(1)) for match in cell.finditer(text)]
        if not starts:
            raise Unreadable(f"{path}: no cells")
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            if name in wanted and name not in cells:
                cells[name] = read_liberty_cell(text[start:end], time_scale, cap_scale)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise Unreadable(f"no Liberty view of {', '.join(missing[:5])}")
    return cells


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    index = max(1, min(len(points) - 1, next((i for i, point in enumerate(points) if point >= x), len(points) - 1)))
    x0, x1 = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (x - x0) / (x1 - x0)


def output_slew(pin, load):
    """Worst output transition in ps at INPUT_SLEW and the given load in fF."""
    worst = 0.0
    for slews, loads, rows in pin["tables"]:
        by_load = [interpolate(loads, row, load) for row in rows]
        worst = max(worst, interpolate(slews, by_load, INPUT_SLEW))
    return worst


def slew_load(pin, limit):
    """Load in fF at which the output reaches the slew limit, bounded by the pin's max_capacitance."""
    low, high = 0.0, 2000.0
    for _ in range(40):
        middle = (low + high) / 2
        low, high = (middle, high) if output_slew(pin, middle) < limit else (low, middle)
    return min(low, pin["max_cap"] or low)


def setting(pattern, path):
    match = re.search(pattern, Path(path).read_text(), re.M)
    if not match:
        raise Unreadable(f"{path}: no line like {pattern}")
    return match.group(1)


class Electrical:
    """Slew and load of a net driven without buffers, from Liberty, the wire estimate and the port models."""

    def __init__(self, liberty_paths, masters, rc_path, sdc_path):
        self.resistance = float(setting(r"^set_wire_rc -signal -resistance (\S+)", rc_path))
        self.capacitance = float(setting(r"^set_wire_rc -signal .*-capacitance (\S+)", rc_path))
        self.port_driver = setting(r"^set_driving_cell -lib_cell (\S+) -pin \S+ \[all_inputs\]", sdc_path)
        self.port_load = float(setting(r"^set_load (\S+) \[all_outputs\]", sdc_path))
        self.output_slew = float(setting(r"^set_max_transition (\S+) \[all_outputs\]", sdc_path))
        self.liberty = read_liberty(liberty_paths, set(masters) | {self.port_driver} | set(ENABLE_BUFFERS))

    def pin(self, layout, pin):
        component, name = pin
        if component == "PIN":
            if layout.ports[name][0] == "INPUT":
                return self.liberty[self.port_driver]["Y"]
            return {"cap": self.port_load, "max_cap": None}
        pins = self.liberty[layout.components[component][0]]
        return pins.get(name) or pins[re.sub(r"\[\d+\]$", "[*]", name)]

    def drive(self, layout, driver, loads):
        """Load in fF, slew in ps at the farthest load, and whether that breaks a limit."""
        driver_pin = self.pin(layout, driver)
        limit = SLEW_SHARE * (self.output_slew if any(component == "PIN" for component, _ in loads) else SLEW_LIMIT)
        max_cap = driver_pin["max_cap"] or float("inf")
        pins = sum(self.pin(layout, load)["cap"] for load in loads)
        if pins > max_cap or output_slew(driver_pin, pins) > limit:
            return pins, output_slew(driver_pin, pins), True
        points = [layout.position(*driver)] + [layout.position(*load) for load in loads]
        load = pins + self.capacitance * spanning_length(points)
        span = layout.span(driver, loads)
        wire = 2.2 * self.resistance * span * (self.capacitance * span / 2 + pins / max(1, len(loads)))
        slew = (output_slew(driver_pin, load) ** 2 + wire ** 2) ** 0.5
        return load, slew, slew > limit or load > max_cap


# NETLISTS
def read_verilog(path):
    """Instances of a flat netlist as {name: master} and its nets as picture.read_def gives them."""
    text = Path(path).read_text()
    instances = {}
    nets = collections.defaultdict(list)
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        instances[name] = master
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", body):
            nets[net.lstrip("\\")].append((name, pin))
    if not instances:
        raise Unreadable(f"{path}: no instances")
    return instances, [(pins, False) for pins in nets.values()]


def read_def_ports(path):
    text = Path(path).read_text()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no PINS section")
    ports = {}
    pattern = re.compile(r"^\s*- (\S+) \+ NET [^;]*?\+ DIRECTION (\w+)[^;]*?"
                         r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", re.M)
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    for name, direction, x, y in pattern.findall(section.group(1)):
        ports[name.replace("\\", "")] = (direction, int(x) / scale, int(y) / scale)
    return ports


class Layout:
    def __init__(self, def_path, lef_paths, synthesis):
        self.sizes, self.blocks = picture.read_lef_sizes(lef_paths)
        self.lef_pins = read_lef_pins(lef_paths)
        _, components, nets = picture.read_def(def_path)
        self.components = {name.replace("\\", ""): value for name, value in components.items()}
        self.nets = [([(component.replace("\\", ""), pin) for component, pin in pins], clock) for pins, clock in nets]
        self.ports = read_def_ports(def_path)
        missing = sorted({master for master, _, _, _ in self.components.values()} - set(self.sizes))
        if missing:
            raise Unreadable(f"{def_path}: no LEF macro for {', '.join(missing[:5])}")

        self.cells = {}
        for name, (master, _, _, _) in self.components.items():
            if picture.PHYSICAL_CELL.match(master) or master in self.blocks:
                continue
            if name in synthesis:
                self.cells[name] = SYNTHESIS_REGISTERS if REGISTER.match(master) else SYNTHESIS_LOGIC
            else:
                self.cells[name] = next((label for label, pattern in LAYOUT_CLASSES if pattern.match(name)), OTHERS)
        self.unit, _ = picture.assign_units(self.components, self.nets, self.blocks)

        self.driver = []
        self.loads = []
        self.net_of = {}
        for index, (pins, _) in enumerate(self.nets):
            driver = None
            loads = []
            for component, pin in pins:
                if component == "PIN":
                    if pin not in self.ports:
                        raise Unreadable(f"{def_path}: net on unknown port {pin}")
                    output = self.ports[pin][0] == "INPUT"
                    self.net_of[component, pin] = index
                elif component not in self.components:
                    raise Unreadable(f"{def_path}: net on unknown component {component}")
                else:
                    master = self.components[component][0]
                    if pin not in self.lef_pins[master]:
                        raise Unreadable(f"{def_path}: {master} has no pin {pin}")
                    output = self.lef_pins[master][pin][0] == "OUTPUT"
                    self.net_of[component, pin] = index
                if output:
                    driver = (component, pin)
                else:
                    loads.append((component, pin))
            self.driver.append(driver)
            self.loads.append(loads)

    def position(self, component, pin):
        if component == "PIN":
            return self.ports[pin][1:]
        master, x, y, orientation = self.components[component]
        width, height = self.sizes[master]
        if master not in self.blocks:
            return x + width / 2, y + height / 2
        px, py = self.lef_pins[master][pin][1]
        if orientation in ("FN", "S"):
            px = width - px
        if orientation in ("FS", "S"):
            py = height - py
        return x + px, y + py

    def is_repeater(self, component, classes):
        if component == "PIN" or component not in self.cells:
            return False
        cell_class = self.cells[component]
        master = self.components[component][0]
        if cell_class == SYNTHESIS_LOGIC and SYNTHESIS_LOGIC in classes:
            return bool(SYNTHESIS_BUFFER.match(master))
        return cell_class in classes and bool(REPEATER.match(master))

    def pin_net(self, component, direction):
        for pin, (pin_direction, _) in self.lef_pins[self.components[component][0]].items():
            if pin_direction == direction and (component, pin) in self.net_of:
                return self.net_of[component, pin]
        return None

    def source(self, net, classes):
        """The net's first driver upstream that is not a repeater of the given classes, and its net."""
        for _ in range(64):
            driver = self.driver[net]
            if driver is None or not self.is_repeater(driver[0], classes):
                return driver, net
            net = self.pin_net(driver[0], "INPUT")
        raise Unreadable(f"repeater loop upstream of {self.driver[net]}")

    def tree(self, net, classes):
        """Repeaters of the given classes downstream of a net, and the loads that they end at."""
        repeaters = []
        loads = []
        nets = [net]
        while nets:
            for component, pin in self.loads[nets.pop()]:
                onward = self.pin_net(component, "OUTPUT") if self.is_repeater(component, classes) else None
                if onward is None:
                    loads.append((component, pin))
                else:
                    repeaters.append(component)
                    nets.append(onward)
        return repeaters, loads

    def span(self, driver, loads):
        x, y = self.position(*driver)
        return max((abs(x - lx) + abs(y - ly) for lx, ly in (self.position(*load) for load in loads)), default=0.0)


def spanning_length(points):
    """Length of the rectilinear minimum spanning tree over the points, in um."""
    if len(points) < 2:
        return 0.0
    distance = {index: float("inf") for index in range(1, len(points))}
    current = 0
    total = 0.0
    while distance:
        cx, cy = points[current]
        for index in distance:
            distance[index] = min(distance[index], abs(points[index][0] - cx) + abs(points[index][1] - cy))
        current = min(distance, key=distance.get)
        total += distance.pop(current)
    return total


# CLASS TABLE
def class_table(layout):
    counts = collections.defaultdict(collections.Counter)
    for name, cell_class in layout.cells.items():
        unit = layout.unit.get(name)
        counts[cell_class][UNIT_COLUMNS[unit] if unit is not None else "none"] += 1
    rows = []
    for cell_class in CLASSES:
        row = [counts[cell_class][column] for column in UNIT_COLUMNS]
        rows.append([cell_class] + row + [sum(row)])
    totals = [sum(row[index] for row in rows) for index in range(1, len(UNIT_COLUMNS) + 2)]
    return ["class"] + UNIT_COLUMNS + ["total"], rows + [["all cells"] + totals]


def format_table(header, rows):
    cells = [[f"{value:,}" if isinstance(value, int) else f"{value:.1f}" if isinstance(value, float) else str(value)
              for value in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    lines = ["  ".join(value.ljust(widths[0]) if index == 0 else value.rjust(widths[index])
                       for index, value in enumerate(row)) for row in cells]
    return "\n".join([lines[0], "-" * len(lines[0])] + lines[1:]) + "\n"


# REPAIR BUFFERS
def pin_name(pin):
    component, name = pin
    return name if component == "PIN" else f"{component}/{name}"


def rebuffer_origin(layout, placed_names):
    """Step that made each rebuffer: names draw from one counter, and the port buffers come after placement."""
    first_port_buffer = min(int(name[5:]) for name in placed_names if re.match(r"^input\d+$", name))
    origin = {}
    for name, cell_class in layout.cells.items():
        if cell_class != REBUFFER:
            continue
        if name not in placed_names:
            origin[name] = "clock tree stage"
        elif int(name[8:]) < first_port_buffer:
            origin[name] = "global placement"
        else:
            origin[name] = "placement repair"
    return origin


def tree_class(layout, driver, loads):
    span = layout.span(driver, loads)
    components = [driver[0]] + [component for component, _ in loads]
    if any(layout.components.get(component, ("",))[0] in layout.blocks for component in components):
        return "unit and macro", span
    if len(loads) > FANOUT_HIGH:
        return "high fan-out", span
    if "PIN" in components:
        return "port net", span
    if span > LONG_WIRE:
        return "other long wire", span
    return "other", span


def rebuffer_analysis(layout, electrical, origin):
    trees = {}
    for name, cell_class in layout.cells.items():
        if cell_class == REBUFFER:
            driver, net = layout.source(layout.pin_net(name, "INPUT"), ALL_REPEATERS)
            trees.setdefault(net, driver)
    by_class = collections.defaultdict(list)
    listed = []
    for net, driver in trees.items():
        repeaters, loads = layout.tree(net, ALL_REPEATERS)
        rebuffers = [name for name in repeaters if layout.cells[name] == REBUFFER]
        kind, span = tree_class(layout, driver, loads)
        by_class[kind].append((rebuffers, loads, span))
        listed.append((len(rebuffers), pin_name(driver), kind, len(loads), span))

    steps = ["global placement", "placement repair", "clock tree stage"]
    rows = []
    for kind in ["unit and macro", "high fan-out", "port net", "other long wire", "other"]:
        trees_of_kind = by_class[kind]
        names = [name for rebuffers, _, _ in trees_of_kind for name in rebuffers]
        spans = [span for _, _, span in trees_of_kind] or [0.0]
        loads = [len(loads) for _, loads, _ in trees_of_kind] or [0]
        made = collections.Counter(origin[name] for name in names)
        rows.append([kind, len(trees_of_kind), len(names)] + [made[step] for step in steps]
                    + [statistics.median(loads), statistics.median(spans), max(spans)])
    text = "Rebuffer cells by the net tree that they sit on (driver and loads traced through buffers)\n"
    columns = ["tree", "trees", "rebuffers"] + steps + ["loads median", "span median um", "span max um"]
    text += format_table(columns, rows)
    top = sorted(listed, reverse=True)[:12]
    text += "\nTrees with the most rebuffer cells\n"
    text += format_table(["driver", "class", "loads", "rebuffers", "span um"],
                         [[driver, kind, loads, count, span] for count, driver, kind, loads, span in top])

    segments = {}
    for name, cell_class in layout.cells.items():
        if cell_class == REBUFFER:
            driver, net = layout.source(layout.pin_net(name, "INPUT"), REPAIR)
            segments.setdefault(net, driver)
    needed = collections.Counter()
    removable = []
    for net, driver in segments.items():
        repeaters, loads = layout.tree(net, REPAIR)
        verdict = "needed" if electrical.drive(layout, driver, loads)[2] else "not needed"
        needed[verdict, "segments"] += 1
        for name in repeaters:
            needed[verdict, origin.get(name, "load_slew")] += 1
        if verdict == "not needed" and all(layout.components[name][0].startswith("BUF") for name in repeaters):
            removable += [f"{name}\t{origin[name]}\n" for name in repeaters if name in origin]
    text += (f"\nWithout its repair buffers, a driver would drive every load alone (pins plus "
             f"{electrical.capacitance:.4f} fF/um over the spanning tree, slew at the farthest load with the wire's "
             f"Elmore term, input slew {INPUT_SLEW:.0f} ps, judged against {SLEW_SHARE:.0%} of the slew limit and the "
             f"driver's max_capacitance)\n")
    text += format_table(["verdict", "segments"] + steps + ["load_slew"],
                         [[verdict] + [needed[verdict, column] for column in ["segments"] + steps + ["load_slew"]]
                          for verdict in ("needed", "not needed")])
    return text, "".join(sorted(removable))


# SCAN-ENABLE TREE
def scan_enable_analysis(layout, electrical):
    levels = collections.defaultdict(list)
    leaves = []
    front = [(layout.net_of["PIN", "scan_en"], 0)]
    while front:
        net, level = front.pop()
        for component, _ in layout.loads[net]:
            onward = layout.pin_net(component, "OUTPUT") if layout.is_repeater(component, LAYOUT_REPEATERS) else None
            if onward is None:
                continue
            loads = layout.loads[onward]
            ends = [load for load in loads if not layout.is_repeater(load[0], LAYOUT_REPEATERS)]
            levels[level].append((layout.cells[component], layout.components[component][0], len(loads), len(ends)))
            front.append((onward, level + 1))
            if ends:
                points = [layout.position(component, "Y")] + [layout.position(*load) for load in ends]
                leaves.append((len(ends), spanning_length(points)))

    rows = []
    for level in sorted(levels):
        buffers = levels[level]
        fanouts = [fanout for _, _, fanout, _ in buffers]
        built = sum(1 for cell_class, _, _, _ in buffers if cell_class == SCAN_ENABLE)
        rows.append([level, len(buffers), built, len(buffers) - built, min(fanouts), statistics.mean(fanouts),
                     max(fanouts), sum(ends for _, _, _, ends in buffers)])
    text = "Scan-enable tree in levels from the port\n"
    text += format_table(["level", "buffers", "scan_enable_*", "others", "fan-out min", "mean", "max", "pins"], rows)
    masters = collections.Counter(master for buffers in levels.values() for _, master, _, _ in buffers)
    text += "cells: " + ", ".join(f"{count} {master}" for master, count in masters.most_common()) + "\n"

    loads = sum(count for count, _ in leaves)
    wire = sum(length for _, length in leaves) / loads
    pin_cap = statistics.mean(pins["SE"]["cap"] for master, pins in electrical.liberty.items()
                              if master.startswith("SDF"))
    per_load = pin_cap + electrical.capacitance * wire
    text += (f"\n{len(leaves)} buffers drive {loads:,} scan-enable pins. The spanning tree of a leaf group is "
             f"{wire:.2f} um a pin, so a pin costs {pin_cap:.2f} fF of its own and {per_load - pin_cap:.2f} fF "
             f"of wire\n")
    leaf_loads = [count for count, _ in leaves]
    text += f"pins a leaf: min {min(leaf_loads)}, mean {statistics.mean(leaf_loads):.1f}, max {max(leaf_loads)}\n"
    rows = []
    for master in ENABLE_BUFFERS:
        row = [master]
        for limit in (SLEW_LIMIT, SLEW_SHARE * SLEW_LIMIT):
            capacity = slew_load(electrical.liberty[master]["Y"], limit)
            row += [capacity, int(capacity // per_load), -(-loads // int(capacity // per_load))]
        rows.append(row)
    full, share = f"{SLEW_LIMIT:.0f} ps", f"{SLEW_SHARE * SLEW_LIMIT:.0f} ps"
    text += format_table(["buffer", f"load at {full} (fF)", "fan-out", "leaf buffers",
                          f"load at {share} (fF)", "fan-out", "leaf buffers"], rows)
    return text


# PORT BUFFERS
INTERFACES = [
    ("west, spinor in and demand", re.compile(r"^(sp_in_valid|sp_in_data|sp_out_ready|dem_valid|dem_face|dem_site)")),
    ("west, spinor out and ready", re.compile(r"^(sp_in_ready|sp_out_valid|sp_out_data|dem_ready)")),
    ("east, links", re.compile(r"^(tx_|rx_)")),
    ("north, load stream", re.compile(r"^ld_")),
    ("north, APB", re.compile(r"^apb_p")),
    ("north, scan", re.compile(r"^scan_(in|out)")),
    ("resets and scan enable", re.compile(r"")),
]


def port_analysis(layout, electrical):
    counts = collections.Counter()
    figures = collections.defaultdict(list)
    listing = []
    for port, (direction, _, _) in layout.ports.items():
        net = layout.net_of.get(("PIN", port))
        if net is None or layout.nets[net][1]:
            continue
        interface = next(name for name, pattern in INTERFACES if pattern.match(port))
        if direction == "INPUT":
            repeaters, ends = layout.tree(net, ALL_REPEATERS)
            driver, loads = ("PIN", port), ends
        else:
            driver, _ = layout.source(net, ALL_REPEATERS)
            repeaters = []
            while layout.driver[net] and layout.is_repeater(layout.driver[net][0], ALL_REPEATERS):
                repeaters.append(layout.driver[net][0])
                net = layout.pin_net(layout.driver[net][0], "INPUT")
            ends, loads = [driver], [("PIN", port)]
        if not ends or None in ends:
            continue
        key = interface, direction
        span = layout.span(("PIN", port), ends)
        buffers = [name for name in repeaters if layout.cells[name] == PORT_BUFFERS]
        alone = not electrical.drive(layout, driver, loads)[2]
        counts[key, "ports"] += 1
        counts[key, "buffered"] += bool(buffers)
        counts[key, "one load near"] += len(ends) == 1 and span <= NEAR_PIN
        counts[key, "one load"] += len(ends) == 1
        counts[key, "meets limits alone"] += alone
        figures[key, "loads"].append(len(ends))
        figures[key, "span"].append(span)
        buffer = buffers[0] if buffers else None
        holds = len(holds_ahead_of_split(layout, port)) if direction == "INPUT" else 0
        listing.append([port, direction.lower(), buffer or "-", layout.components[buffer][0] if buffer else "-",
                        layout.span(("PIN", port), [(buffer, "A")]) if buffer else "-", len(ends), span,
                        "yes" if alone else "no", holds])

    columns = ["ports", "buffered", "one load near", "one load", "meets limits alone"]
    table = []
    for interface, _ in INTERFACES:
        for direction in ("INPUT", "OUTPUT"):
            key = interface, direction
            if counts[key, "ports"]:
                table.append([interface, direction.lower()] + [counts[key, column] for column in columns]
                             + [max(figures[key, "loads"]), statistics.median(figures[key, "span"]),
                                max(figures[key, "span"])])
    table.append(["all ports", ""] + [sum(row[index] for row in table) for index in range(2, 7)] + ["", "", ""])
    text = (f"Ports by their loads (inputs) or driver (outputs), traced through buffers. Near is within "
            f"{NEAR_PIN:.0f} um of the pin, and alone means without any buffer, from the port models of the "
            f"constraints ({electrical.port_driver} into inputs, {electrical.port_load:g} fF and "
            f"{electrical.output_slew:g} ps at outputs)\n")
    text += format_table(["interface", "direction"] + columns + ["loads max", "farthest median um", "max um"], table)
    return text, format_table(["port", "direction", "buffer", "cell", "buffer um", "loads", "farthest um", "alone",
                               "hold cells ahead of a split"], sorted(listing))


# HOLD CELLS
def upstream(layout, net):
    """The first driver upstream that is neither a repeater nor an inverter."""
    for _ in range(64):
        driver, net = layout.source(net, ALL_REPEATERS)
        if driver is None or driver[0] == "PIN" or not layout.components[driver[0]][0].startswith("INV"):
            return driver
        net = layout.pin_net(driver[0], "INPUT")
    raise Unreadable(f"inverter loop upstream of {driver}")


def hold_class(layout, driver, loads):
    masters = [layout.components[component][0] if component != "PIN" else "" for component, _ in loads]
    if any(master in layout.blocks for master in masters):
        return "macro inputs"
    if driver and driver[0] == "PIN":
        return "inputs from ports"
    from_flop = driver is not None and bool(REGISTER.match(layout.components[driver[0]][0]))
    register_pins = [pin if REGISTER.match(master) else "" for (_, pin), master in zip(loads, masters)]
    if from_flop and all(pin == "SI" for pin in register_pins):
        return "scan links"
    if all(pin == "D" for pin in register_pins):
        return "flop to flop D" if from_flop else "logic to flop D"
    return "others"


def hold_analysis(layout):
    rows = collections.defaultdict(collections.Counter)
    for name, cell_class in layout.cells.items():
        if cell_class != HOLD:
            continue
        _, loads = layout.tree(layout.pin_net(name, "OUTPUT"), ALL_REPEATERS)
        driver = upstream(layout, layout.pin_net(name, "INPUT"))
        counts = rows[hold_class(layout, driver, loads)]
        counts["cells"] += 1
        counts["before a split"] += len(loads) > 1
        counts[layout.components[name][0].split("_")[0]] += 1
    classes = ["inputs from ports", "flop to flop D", "logic to flop D", "macro inputs", "scan links", "others"]
    masters = sorted({key for counts in rows.values() for key in counts} - {"cells", "before a split"})
    table = [[kind, rows[kind]["cells"], rows[kind]["before a split"]] + [rows[kind][master] for master in masters]
             for kind in classes]
    table.append(["all"] + [sum(row[index] for row in table) for index in range(1, len(masters) + 3)])
    text = ("Hold cells by the endpoints behind them (loads traced through buffers, driver through buffers and "
            "inverters)\n")
    text += format_table(["endpoints", "cells", "before a split"] + masters, table)

    ports = {}
    for port, (direction, _, _) in layout.ports.items():
        if direction == "INPUT" and ("PIN", port) in layout.net_of:
            shared = holds_ahead_of_split(layout, port)
            if shared:
                ports[port] = shared
    cells = sum(len(shared) for shared in ports.values())
    text += (f"\n{len(ports)} input ports have {cells} hold cells ahead of a fan-out split, so every branch behind "
             f"them takes their delay\n")
    by_interface = collections.Counter(next(name for name, pattern in INTERFACES if pattern.match(port))
                                       for port in ports)
    text += "".join(f"  {interface}: {count} ports\n" for interface, count in by_interface.most_common())
    by_length = collections.Counter(len(shared) for shared in ports.values())
    text += "".join(f"  {count} ports with {length} such cells\n" for length, count in sorted(by_length.items()))
    return text


def holds_ahead_of_split(layout, port):
    """Hold cells downstream of an input port with more than one load behind them, and those loads."""
    shared = []
    nets = [layout.net_of["PIN", port]]
    while nets:
        for component, _ in layout.loads[nets.pop()]:
            if layout.is_repeater(component, ALL_REPEATERS):
                onward = layout.pin_net(component, "OUTPUT")
                behind = len(layout.tree(onward, ALL_REPEATERS)[1])
                if layout.cells[component] == HOLD and behind > 1:
                    shared.append((component, behind))
                nets.append(onward)
    return shared


# SYNTHESIS BY UNIT
def synthesis_analysis(layout, synthesis, synthesis_nets):
    components = {name: (master, 0.0, 0.0, "N") for name, master in synthesis.items()}
    unit, kind = picture.assign_units(components, synthesis_nets, layout.blocks)
    counts = collections.defaultdict(collections.Counter)
    for name, master in synthesis.items():
        if master in layout.blocks:
            continue
        column = UNIT_COLUMNS[unit[name]] if name in unit else "none"
        counts[column]["cells"] += 1
        counts[column]["by name"] += kind[name] == "name"
        counts[column]["registers"] += bool(REGISTER.match(master))
    for name in layout.cells:
        column = UNIT_COLUMNS[layout.unit[name]] if name in layout.unit else "none"
        counts[column]["final"] += 1
    rows = []
    for column in UNIT_COLUMNS:
        cells = counts[column]["cells"]
        rows.append([column, cells, counts[column]["by name"], counts[column]["registers"], counts[column]["final"],
                     counts[column]["final"] - cells])
    rows.append(["all"] + [sum(row[index] for row in rows) for index in range(1, 6)])
    text = "Synthesis netlist by unit (unit by instance name, else by connection, as the pictures assign them)\n"
    text += format_table(["unit", "synthesis cells", "by name", "registers", "final cells", "added"], rows)
    return text


def main():
    parser = argparse.ArgumentParser(description="Counts a layout's cells by where they come from and by unit.")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--netlist", required=True, help="the synthesis netlist")
    parser.add_argument("--analyses", help="also writes the analyses of repair buffers, scan enable, ports, hold "
                        "cells and synthesis to this file, with the four options below")
    parser.add_argument("--placed", help="the placed layout, to tell the repair buffers of each step apart")
    parser.add_argument("--liberty", nargs="+", help="slow-corner Liberty files of the cells and macros")
    parser.add_argument("--rc", help="the platform's wire estimates (setRC.tcl)")
    parser.add_argument("--sdc", help="the constraints that model the ports")
    parser.add_argument("--removable", help="with --analyses, writes the rebuffer cells that the analysis finds "
                        "not needed, where their segment holds buffers only, with the step that made each")
    arguments = parser.parse_args()
    if arguments.analyses and not (arguments.placed and arguments.liberty and arguments.rc and arguments.sdc):
        parser.error("--analyses needs --placed, --liberty, --rc and --sdc")

    try:
        synthesis, synthesis_nets = read_verilog(arguments.netlist)
        layout = Layout(arguments.def_file, arguments.lef, synthesis)
        header, rows = class_table(layout)
        print(format_table(header, rows), end="")
        if not arguments.analyses:
            return 0
        _, placed, _ = picture.read_def(arguments.placed)
        origin = rebuffer_origin(layout, {name.replace("\\", "") for name in placed})
        masters = {master for master, _, _, _ in layout.components.values() if not picture.PHYSICAL_CELL.match(master)}
        electrical = Electrical(arguments.liberty, masters, arguments.rc, arguments.sdc)
        ports, port_listing = port_analysis(layout, electrical)
        rebuffers, removable = rebuffer_analysis(layout, electrical, origin)
        sections = [
            rebuffers,
            scan_enable_analysis(layout, electrical),
            ports,
            hold_analysis(layout),
            synthesis_analysis(layout, synthesis, synthesis_nets),
            "Ports one by one (driver and loads as above)\n" + port_listing,
        ]
    except (OSError, ValueError, KeyError, AttributeError, Unreadable) as error:
        print(f"cell_classes: cannot read the inputs: {error}")
        return 1
    Path(arguments.analyses).write_text("\n\n".join([format_table(header, rows)] + sections))
    if arguments.removable:
        Path(arguments.removable).write_text(removable)
    print(f"cell_classes: analyses in {arguments.analyses}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
