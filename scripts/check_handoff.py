#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import os
import pathlib
import re
import shlex
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# A boundary arc of the timing model may differ from the block's own timing of its port by this much,
# half the hold uncertainty. The model tabulates each arc over the clock and data slews and the load, and
# the timer interpolates; at the top a driver sees the model's lumped pin capacitance where in the block
# it sees the port's RC wire, so the port slews differ by a few ps.
TOLERANCE_PS = 5.0
# A budget resolved into the hand-off constraints may move a port's slack by this much against the
# project's own constraints: one reference pin serves both corners, where each corner alone picks its own.
SDC_TOLERANCE_PS = 5.0
EDGE_UM = 0.001
# Pins of one stretch of an edge are evenly spread and then moved onto their layer's tracks, so two
# neighbouring gaps differ by less than two track pitches.
SPACING_UM = 0.13
TIMEOUT_S = 1800
INFINITE = ("INF", "-INF")

CHECKS = {
    "input": ("setup rise", "setup fall", "hold rise", "hold fall"),
    "output": ("late rise", "late fall", "early rise", "early fall"),
}
# The scan ports run to and from the same flops in both modes, so the functional model's arcs serve shift.
SCAN_PORT = re.compile(r"scan_(in|out)\[\d+\]")
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "group_path", "set_case_analysis", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_port_fanout_number",
    "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate", "set_units",
}
REPORT = []


def say(line=""):
    print(line)
    REPORT.append(line)


def read_text(path):
    path = pathlib.Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def expand(name, width):
    if width is None:
        return [name]
    return [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]


def run(command, environment, log):
    # Output and messages in one stream, in the order written, so that marks in it hold.
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
        text = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        status = "timeout"
    except FileNotFoundError as error:
        text = str(error)
        status = "missing"
    pathlib.Path(log).write_text(text)
    return status, text


# NETLIST PORTS
def netlist_ports(path, top):
    text = read_text(path)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise SystemExit(f"netlist: no module {top} in {path}")
    ports = {}
    declarations = []
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", module.group(1), re.M):
        bounds = tuple(int(value) for value in re.findall(r"\d+", width)) if width else None
        for name in names.split(","):
            declarations.append((direction, width, name.strip()))
            for bit in expand(name.strip(), bounds):
                ports[bit] = direction
    return ports, declarations


# PLACED PINS
def placed_pins(path):
    pins = {}
    scale = None
    with open(path) as handle:
        inside = False
        text = []
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("PINS "):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if inside:
                text.append(line)
    if scale is None or not text:
        raise SystemExit(f"placement: no units or no PINS section in {path}")
    for entry in " ".join(text).split(" ;"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", entry)
        if not shape or not place:
            raise SystemExit(f"placement: pin {name.group(1)} has no shape, or a turned one, in {path}")
        x, y = int(place.group(1)), int(place.group(2))
        box = [(x + int(shape.group(2))) / scale, (y + int(shape.group(3))) / scale,
               (x + int(shape.group(4))) / scale, (y + int(shape.group(5))) / scale]
        pins[name.group(1).replace("\\", "")] = (shape.group(1), box)
    return pins


def settings_value(path, key):
    found = re.search(r"^set\s+" + key + r"\s+(\{[^}]*\}|\S+)", pathlib.Path(path).read_text(), re.M)
    if not found:
        raise SystemExit(f"settings: no {key} in {path}")
    return found.group(1).strip("{}").split()


def read_pin_order(path):
    pins = [line.strip() for line in pathlib.Path(path).read_text().splitlines() if line.strip()]
    if not pins:
        raise SystemExit(f"pin order {path}: no pins")
    return pins


# LEF AS THE LAYOUT TOOL READS IT
LEF_SCRIPT = """
read_lef {tech}
read_lef {lef}
set master [[ord::get_db] findMaster {top}]
if {{$master eq "NULL"}} {{
  puts "LEF NONE"
  exit
}}
set scale [expr {{double([[[ord::get_db] getTech] getDbUnitsPerMicron])}}]
puts "LEF SIZE [expr {{[$master getWidth] / $scale}}] [expr {{[$master getHeight] / $scale}}] [$master getOrigin]"
foreach mterm [$master getMTerms] {{
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      set layer [$box getTechLayer]
      set layer [expr {{$layer eq "NULL" ? "none" : [$layer getName]}}]
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {{expr {{$value / $scale}}}}]
      puts "LEF PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType] $layer $corners"
    }}
  }}
}}
puts "LEF DONE"
"""


def read_lef(arguments, lef, top, work, faults):
    script = work / "read_lef.tcl"
    script.write_text(LEF_SCRIPT.format(tech=pathlib.Path(arguments.tech_lef).resolve(),
                                        lef=pathlib.Path(lef).resolve(), top=top))
    status, text = run(shlex.split(arguments.openroad) + [str(script)], {}, work / "read_lef.log")
    if status != 0 or "LEF DONE" not in text:
        faults.append(f"LEF {lef}: the layout tool did not read it (status {status}, see {work / 'read_lef.log'})")
        return None
    for line in text.splitlines():
        if re.match(r"\[(ERROR|WARNING)", line) and "ODB-0227" not in line:
            faults.append(f"LEF {lef}: {line.strip()}")
    size = re.search(r"^LEF SIZE (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    if not size:
        faults.append(f"LEF {lef}: no macro {top}")
        return None
    pins = {}
    for name, direction, use, layer, *box in re.findall(r"^LEF PIN" + r"\s+(\S+)" * 8 + r"\s*$", text, re.M):
        entry = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
        entry["shapes"].append((layer, [float(value) for value in box]))
    return {"width": float(size.group(1)), "height": float(size.group(2)),
            "origin": (float(size.group(3)), float(size.group(4))), "pins": pins}


def edge_of(box, width, height):
    if box[0] <= EDGE_UM:
        return "west"
    if box[2] >= width - EDGE_UM:
        return "east"
    if box[1] <= EDGE_UM:
        return "south"
    if box[3] >= height - EDGE_UM:
        return "north"
    return None


def check_lef(lef, ports, placed, orders, horizontal, vertical, faults):
    width, height, pins = lef["width"], lef["height"], lef["pins"]
    if lef["origin"] != (0.0, 0.0):
        faults.append(f"LEF: origin {lef['origin']}, not 0 0")
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    sides = {name: side for side, names in orders.items() for name in names}
    where = {}
    for port, direction in sorted(ports.items()):
        if port not in pins:
            faults.append(f"LEF: port {port} has no pin")
            continue
        pin = pins[port]
        if pin["direction"] != directions[direction]:
            faults.append(f"LEF: pin {port} is {pin['direction']}, the netlist has {direction}")
        if len(pin["shapes"]) != 1:
            faults.append(f"LEF: pin {port} has {len(pin['shapes'])} shapes, not one")
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, width, height)
        side = sides.get(port, "north")
        if edge != side:
            faults.append(f"LEF: pin {port} lies on the {edge or 'no'} edge, its order puts it on the {side} edge")
            continue
        allowed = horizontal if side in ("west", "east") else vertical
        if layer not in allowed:
            faults.append(f"LEF: pin {port} is on {layer} at the {side} edge, not on {' or '.join(allowed)}")
        where[port] = (box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
        if port not in placed:
            faults.append(f"LEF: pin {port} is not among the placed pins")
            continue
        placed_layer, placed_box = placed[port]
        if placed_layer != layer or any(abs(a - b) > EDGE_UM for a, b in zip(placed_box, box)):
            faults.append(f"LEF: pin {port} is {layer} {box}, placed as {placed_layer} {placed_box}")
    # West and east pins run north to south in file order, evenly spread within each stretch.
    for side, names in orders.items():
        centres = [(name, where[name]) for name in names if name in where]
        for (before, high), (after, low) in zip(centres, centres[1:]):
            if low >= high:
                faults.append(f"LEF: pin {after} at {low:.3f} um is not south of {before} at {high:.3f} um, "
                              f"as the {side} pin order gives")
        for (_, first), (name, middle), (_, last) in zip(centres, centres[1:], centres[2:]):
            if abs((first - middle) - (middle - last)) > SPACING_UM:
                faults.append(f"LEF: pin {name} at {middle:.3f} um breaks the even spacing of the {side} edge "
                              f"({first - middle:.3f} and {middle - last:.3f} um to its neighbours)")
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for extra in sorted(signal_pins - set(ports)):
        faults.append(f"LEF: pin {extra} is not a port of the netlist")
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in pins.values()):
            faults.append(f"LEF: no {use.lower()} pin")
    return sum(len(pin["shapes"]) for pin in pins.values())


# GDS AS THE LAYOUT TOOL READS IT
def layer_map(path):
    # The kit's technology file maps LEF layers and purposes to GDS layers for its LEF and DEF reader.
    text = ElementTree.parse(path).getroot().findtext("./reader-options/lefdef/layer-map") or ""
    found = dict(re.findall(r"'(\S+)\s*:\s*(\d+/\d+)'", text))
    if not found:
        raise SystemExit(f"layer map: none in {path}")
    return {name: tuple(int(number) for number in value.split("/")) for name, value in found.items()}


def check_gds(path, lyt, top, lef, faults):
    try:
        import klayout.db
    except ImportError:
        faults.append("GDS: KLayout's Python module is missing, so the GDS was not read")
        return 0
    layers = layer_map(lyt)
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        faults.append(f"GDS {path}: top cells {tops}, the LEF's macro is {top}")
        return 0
    cell = layout.top_cell()
    width, height = lef["width"], lef["height"]

    def near(box, expected):
        return all(abs(a - b) <= EDGE_UM for a, b in zip((box.left, box.bottom, box.right, box.top), expected))

    box = cell.dbbox()
    if not near(box, (0, 0, width, height)):
        faults.append(f"GDS {path}: extent {box}, the LEF's outline is 0 0 {width} {height}")
    outline = layout.find_layer(*layers["DIEAREA"])
    boxes = [shape.dbbox() for shape in cell.shapes(outline).each()] if outline is not None else []
    if len(boxes) != 1 or not near(boxes[0], (0, 0, width, height)):
        faults.append(f"GDS {path}: outline {[str(item) for item in boxes]}, the LEF's is 0 0 {width} {height}")

    # Every LEF pin shape is a pin shape of the GDS, with its name as a label inside it, and no other.
    shapes = {}
    labels = {}
    for layer_name in {layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]}:
        for purpose, store in (("PIN", shapes), ("LABEL", labels)):
            if f"{layer_name}.{purpose}" not in layers:
                faults.append(f"GDS: the layer map has no {layer_name}.{purpose}")
                continue
            index = layout.find_layer(*layers[f"{layer_name}.{purpose}"])
            items = list(cell.shapes(index).each()) if index is not None else []
            if purpose == "PIN":
                store[layer_name] = [item.dbbox() for item in items if not item.is_text()]
            else:
                store[layer_name] = [(item.text_string, item.text_dpos) for item in items if item.is_text()]
    matched = 0
    for name, pin in sorted(lef["pins"].items()):
        for layer_name, rect in pin["shapes"]:
            if not any(near(item, rect) for item in shapes.get(layer_name, [])):
                faults.append(f"GDS: pin {name} has no {layer_name} pin shape at {rect}")
            else:
                matched += 1
        named = [position for layer_name, _ in pin["shapes"] for text, position in labels.get(layer_name, [])
                 if text == name]
        if not any(rect[0] - EDGE_UM <= position.x <= rect[2] + EDGE_UM
                   and rect[1] - EDGE_UM <= position.y <= rect[3] + EDGE_UM
                   for position in named for _, rect in pin["shapes"]):
            faults.append(f"GDS: pin {name} has no label inside its shapes")
    extra = sum(len(items) for items in shapes.values()) - matched
    if extra > 0:
        faults.append(f"GDS: {extra} pin shapes that the LEF does not have")
    return matched


# LIBERTY
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        opened = re.match(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{$", line)
        if opened:
            group = Group(opened.group(1), opened.group(2))
            stack[-1].groups.append(group)
            stack.append(group)
        elif line == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"line {number}: unbalanced braces")
        else:
            found = re.match(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;$", line)
            if found:
                stack[-1].attributes[found.group(1)] = found.group(2).strip()
                continue
            found = re.match(r"^(\w+)\s*\((.*)\)\s*;$", line)
            if found:
                stack[-1].attributes[found.group(1)] = found.group(2)
                continue
            raise ValueError(f"line {number}: not read: {line[:60]}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def first_value(group):
    values = re.search(r"[-\d.eE+]+", group.attributes.get("values", "").replace('"', " "))
    return float(values.group(0)) if values else None


def liberty_pins(cell):
    pins = {pin.name: pin for pin in cell.children("pin")}
    for bus in cell.children("bus"):
        pins.update({pin.name: pin for pin in bus.children("pin")})
    return pins


def clock_to_output(pin):
    # Late and early first entries of the rising-edge arcs; the writer marks the early group by sdf_cond.
    times = {}
    for timing in pin.children("timing"):
        if timing.attributes.get("timing_type") != "rising_edge":
            continue
        kind = "early" if "sdf_cond" in timing.attributes else "late"
        tables = [first_value(table) for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
        tables = [value for value in tables if value is not None]
        if tables:
            times[kind] = max(tables)
    return times


def check_liberty(path, top, ports, faults):
    try:
        library = parse_liberty(read_text(path))
    except ValueError as error:
        faults.append(f"Liberty {path}: {error}")
        return {}
    cells = [cell for lib in library.children("library") for cell in lib.children("cell") if cell.name == top]
    if len(cells) != 1:
        faults.append(f"Liberty {path}: {len(cells)} cells named {top}")
        return {}
    pins = liberty_pins(cells[0])
    for port in sorted(set(ports) - set(pins)):
        faults.append(f"Liberty {path}: port {port} has no pin")
    for extra in sorted(set(pins) - set(ports)):
        faults.append(f"Liberty {path}: pin {extra} is not a port of the netlist")
    times = {}
    for port, direction in sorted(ports.items()):
        if direction != "output" or port not in pins:
            continue
        found = clock_to_output(pins[port])
        if "late" not in found or "early" not in found:
            faults.append(f"Liberty {path}: output {port} has no early and late clock-to-output arc")
            continue
        times[port] = found
    return {"pins": len(pins), "times": times}


def compare_corners(slow, fast, faults):
    not_faster = []
    for port in sorted(set(slow) & set(fast)):
        for kind in ("late", "early"):
            if fast[port][kind] >= slow[port][kind]:
                not_faster.append(f"{port} {kind} {fast[port][kind]:.1f} ps at FF, {slow[port][kind]:.1f} ps at SS")
    if not_faster:
        faults.append(f"Liberty: the fast view's clock-to-output is not below the slow one's on "
                      f"{len(not_faster)} arcs, first {not_faster[0]}")


# CONSTRAINTS
def sdc_commands(text):
    # Whole commands with their line numbers; a brace or bracket left open carries a command on.
    commands = []
    current, start, depth = "", 0, 0
    for number, line in enumerate(text.splitlines(), 1):
        if not current and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not current:
            start = number
        current += line + "\n"
        depth += line.count("{") + line.count("[") - line.count("}") - line.count("]")
        if depth == 0 and not line.endswith("\\"):
            commands.append((start, " ".join(current.split())))
            current = ""
    if current:
        commands.append((start, " ".join(current.split())))
    return commands


def check_plain_sdc(path, faults):
    text = pathlib.Path(path).read_text()
    for number, command in sdc_commands(text):
        word = command.split()[0]
        if word not in SDC_COMMANDS:
            faults.append(f"SDC {path} line {number}: {word} is no SDC command")
        if "$" in command.replace("$_", ""):
            faults.append(f"SDC {path} line {number}: a Tcl variable is left in")
    for clock in ("core_clk", "apb_clk"):
        if not re.search(r"^create_clock\s.*-name\s+" + clock + r"\b", text, re.M):
            faults.append(f"SDC {path}: no clock {clock}")
    for command in ("set_input_delay", "set_output_delay", "set_driving_cell", "set_load", "set_timing_derate"):
        if not re.search(r"^" + command + r"\s", text, re.M):
            faults.append(f"SDC {path}: no {command}")


def zero_budgets(text):
    # Budgets count from a reference pin inside the block. For the boundary arcs each becomes a delay of 0
    # from its clock's edge at the clock port, as a timing model counts its arcs.
    lines = []
    for _, command in sdc_commands(text):
        if command.startswith(("set_input_delay", "set_output_delay")):
            command = re.sub(r"\s-reference_pin\s+\[get_pins\s+(\{[^}]*\}|\S+)\]", "", command)
            command = re.sub(r"(\s-(?:max|min))\s+-?[\d.]+", r"\1 0", command)
        lines.append(command)
    return "\n".join(lines) + "\n"


def port_names(query):
    found = re.match(r"\[get_ports\s+(\{[^}]*\}|\S+)\]", query)
    return found.group(1).strip("{}").split() if found else []


def matching(query, ports):
    names = set()
    for pattern in port_names(query):
        names.update(name for name in ports if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name))
    return names


def special_ports(text, ports):
    # Clock ports carry no boundary arc, nor does a port held by case analysis, and a port bounded by
    # set_max_delay -ignore_clock_latency has none that the model can state: it times such a port as a
    # synchronous input of its clock.
    reasons = {}
    for _, command in sdc_commands(text):
        found = re.match(r"create_clock\s.*?(\[get_ports\s+[^]]*\])", command)
        if found:
            for name in matching(found.group(1), ports):
                reasons[name] = "clock port"
        found = re.match(r"set_case_analysis\s+\S+\s+(\[get_ports\s+[^]]*\])", command)
        if found:
            for name in matching(found.group(1), ports):
                reasons[name] = "held by case analysis"
        found = re.match(r"set_max_delay\s.*-ignore_clock_latency.*-from\s+(\[get_ports\s+[^]]*\])", command)
        if found:
            for name in matching(found.group(1), ports):
                reasons[name] = "bounded by set_max_delay -ignore_clock_latency"
    return reasons


def top_module(declarations, top, name):
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {direction} {width + ' ' if width else ''}{port}"
                            for direction, width, port in declarations))
    lines.append(");")
    lines.append(f"  {top} u_{top} (")
    lines.append(",\n".join(f"    .{port}({port})" for _, _, port in declarations))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# TIMING SESSIONS
def timing_figures(text, log, faults, label):
    if "TIMING DONE" not in text:
        faults.append(f"{label}: the session did not finish, see {log}")
        return None
    constraints = re.search(r"^TIMING SDC BEGIN.*?$(.*?)^TIMING SDC END$", text, re.S | re.M)
    messages = [line for line in (constraints.group(1) if constraints else "").splitlines()
                if re.search(r"warning|error", line, re.I)]
    for line in messages:
        faults.append(f"{label}: reading the constraints: {line.strip()}")
    worst = dict(re.findall(r"^worst slack (max|min) (\S+)$", text, re.M))
    ports = {}
    for name, direction, *figures in re.findall(r"^TIMING PORT (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        ports[name] = (direction, [None if value in INFINITE else float(value) for value in figures])
    if not ports or set(worst) != {"max", "min"}:
        faults.append(f"{label}: no figures in {log}")
        return None
    clocks = {}
    for clock, value in re.findall(r"^TIMING PERIOD (\S+) (\S+)$", text, re.M):
        clocks[(clock, "least period")] = (float(value), None)
    for clock, level, without, with_crpr in re.findall(r"^TIMING WIDTH (\S+) (low|high) (\S+) (\S+)$", text, re.M):
        clocks[(clock, f"{level} pulse slack")] = (float(without), float(with_crpr))
    for clock, edge, earliest, latest in re.findall(r"^TIMING LATENCY (\S+) (rise|fall) (\S+) (\S+)$", text, re.M):
        clocks[(clock, f"insertion {edge} earliest")] = (float(earliest), None)
        clocks[(clock, f"insertion {edge} latest")] = (float(latest), None)
    return {"worst": {key: float(value) for key, value in worst.items()}, "ports": ports, "clocks": clocks,
            "model": re.search(r"^TIMING MODEL (\d+)$", text, re.M)}


def session(arguments, work, label, tool, environment):
    log = work / f"{label}.log"
    command = shlex.split(arguments.router if tool == "router" else arguments.sta) + ["scripts/handoff_timing.tcl"]
    environment = {"HXE_LIB_DIR": arguments.lib_dir, **environment}
    status, text = run(command, environment, log)
    return label, status, text, log


def run_sessions(arguments, work, jobs, faults):
    # The router's sessions use its own threads, so they run one at a time ahead of the timer's.
    results = {}
    for job in [job for job in jobs if job[1] == "router"]:
        label, status, text, log = session(arguments, work, *job)
        results[label] = (status, text, log)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for label, status, text, log in pool.map(lambda job: session(arguments, work, *job),
                                                  [job for job in jobs if job[1] != "router"]):
            results[label] = (status, text, log)
    figures = {}
    for label, (status, text, log) in results.items():
        if status != 0:
            faults.append(f"{label}: the session ended with status {status}, see {log}")
        figures[label] = timing_figures(text, log, faults, label)
    return figures


def compare_ports(corner, block, model, ports, skipped, faults, label, one_sided=False):
    rows = []
    absent = 0
    for port, direction in sorted(ports.items()):
        if port in skipped or direction not in CHECKS:
            continue
        if port not in block["ports"] or port not in model["ports"]:
            faults.append(f"{label} {corner}: port {port} has no figures")
            continue
        for check, ours, theirs in zip(CHECKS[direction], block["ports"][port][1], model["ports"][port][1]):
            if ours is None and theirs is None:
                absent += 1
                continue
            if ours is None or theirs is None:
                faults.append(f"{label} {corner}: {port} {check} is timed in one view only "
                              f"(block {ours}, model {theirs})")
                continue
            difference = theirs - ours
            rows.append((corner, port, check, ours, theirs, difference))
            # A positive difference is a model more optimistic than the block.
            if difference > TOLERANCE_PS or (not one_sided and difference < -TOLERANCE_PS):
                faults.append(f"{label} {corner}: {port} {check} slack {theirs:.2f} ps with the model, "
                              f"{ours:.2f} ps in the block, {difference:+.2f} ps")
    return rows, absent


def compare_clocks(corner, block, model, clocks, faults, label):
    # A clock pin's figure, the model's against the block's. Every clock port needs its least period, both
    # pulse levels and the earliest and latest insertion of both edges in both views.
    rows = []
    figures = ["least period", "high pulse slack", "low pulse slack"] + [
        f"insertion {edge} {end}" for edge in ("rise", "fall") for end in ("earliest", "latest")]
    for clock in sorted(clocks):
        for figure in figures:
            ours, theirs = block["clocks"].get((clock, figure)), model["clocks"].get((clock, figure))
            if ours is None or theirs is None:
                faults.append(f"{label} {corner}: {clock} {figure} is not given in "
                              f"{'either view' if ours is None and theirs is None else 'one view'} "
                              f"(block {ours and ours[0]}, model {theirs and theirs[0]})")
                continue
            difference = theirs[0] - ours[0]
            rows.append((corner, clock, figure, ours[0], theirs[0], difference, ours[1]))
            if abs(difference) > TOLERANCE_PS:
                faults.append(f"{label} {corner}: {clock} {figure} {theirs[0]:.2f} ps with the model, "
                              f"{ours[0]:.2f} ps in the block, {difference:+.2f} ps")
    return rows


def report_rows(title, rows, count=8):
    say(f"\n{title}")
    say("| corner | port | check | block (ps) | model (ps) | model - block (ps) |")
    say("|---|---|---|---|---|---|")
    for corner, port, check, ours, theirs, difference in sorted(rows, key=lambda row: -abs(row[5]))[:count]:
        say(f"| {corner} | {port} | {check} | {ours:.2f} | {theirs:.2f} | {difference:+.2f} |")


def write_rows(path, rows):
    with open(path, "w") as handle:
        handle.write("corner\tport\tcheck\tblock_ps\tmodel_ps\tdifference_ps\n")
        for row in rows:
            handle.write("\t".join(str(value) if not isinstance(value, float) else f"{value:.3f}"
                                   for value in row) + "\n")


def compare_written(work, mode, corner, label, faults):
    # Both files, as the timer writes back what it holds, must agree line for line but for the reference
    # pins of the budgets, which each corner alone picks for itself.
    reference = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
    written = {}
    for kind in ("project", "handoff"):
        path = work / f"written_{kind}_{mode}_{corner}.sdc"
        if not path.is_file():
            faults.append(f"{label}: the timer wrote no constraints for the {kind} file")
            return {}
        written[kind] = path.read_text().splitlines()
    masked = {kind: [reference.sub("-reference_pin PIN", line) for line in lines] for kind, lines in written.items()}
    differing = [(ours, theirs) for ours, theirs in zip(masked["project"], masked["handoff"]) if ours != theirs]
    if len(masked["project"]) != len(masked["handoff"]) or differing:
        first = differing[0] if differing else ("", "")
        faults.append(f"{label}: the timer holds other constraints than the project's ({len(differing)} lines differ, "
                      f"{len(masked['project'])} against {len(masked['handoff'])} lines; first '{first[0][:80]}' "
                      f"against '{first[1][:80]}')")
    return {kind: sorted({found for line in lines for found in reference.findall(line)})
            for kind, lines in written.items()}


def check_timing(arguments, views, ports, declarations, work, faults):
    handoff_sdc = pathlib.Path(views["func_sdc"]).read_text()
    zero = work / "zero_budgets.sdc"
    zero.write_text(zero_budgets(handoff_sdc))
    zero_shift = work / "zero_budgets_shift.sdc"
    zero_shift.write_text(zero_budgets(pathlib.Path(views["shift_sdc"]).read_text()))
    top_name = f"{arguments.top}_handoff_top"
    top = work / f"{top_name}.v"
    top.write_text(top_module(declarations, arguments.top, top_name))
    skipped = special_ports(handoff_sdc, ports)
    models = {"SS": views["slow"], "FF": views["fast"]}

    jobs = []
    for corner in arguments.corners:
        spef = views[f"{corner.lower()}_spef"]
        common = {"HXE_CORNER": corner, "HXE_SPEF": str(spef)}
        if "liberty" in arguments.parts:
            jobs.append((f"arcs_layout_{corner}", "router",
                         {**common, "HXE_VIEW": "layout", "HXE_DATABASE": arguments.database,
                          "HXE_TIMING_SDC": str(zero), "HXE_CLOCK_PINS": "1"}))
            jobs.append((f"arcs_netlist_{corner}", "sta",
                         {**common, "HXE_VIEW": "netlist", "HXE_NETLIST": str(views["netlist"]),
                          "HXE_TIMING_SDC": str(zero)}))
            model = pathlib.Path(models[corner])
            if model.suffix == ".gz":
                plain = work / model.stem
                plain.write_text(read_text(model))
                model = plain
            top_view = {"HXE_CORNER": corner, "HXE_VIEW": "top", "HXE_MODEL": str(model),
                        "HXE_NETLIST": str(top), "HXE_TOP": top_name}
            jobs.append((f"arcs_top_{corner}", "sta", {**top_view, "HXE_TIMING_SDC": str(zero)}))
            # OpenSTA checks no pulse width on the model's clock pins, so the router times them.
            jobs.append((f"clocks_top_{corner}", "router",
                         {**top_view, "HXE_TIMING_SDC": str(zero), "HXE_CLOCK_PINS": "1"}))
            if "shift" in arguments.modes:
                jobs.append((f"shift_layout_{corner}", "router",
                             {**common, "HXE_VIEW": "layout", "HXE_DATABASE": arguments.database,
                              "HXE_TIMING_SDC": str(zero_shift)}))
                jobs.append((f"shift_top_{corner}", "sta", {**top_view, "HXE_TIMING_SDC": str(zero_shift)}))
        if "sdc" in arguments.parts:
            for mode in arguments.modes:
                for kind, sdc in (("project", pathlib.Path(arguments.constraints) / f"{arguments.sdc_name or arguments.top}_{mode}.sdc"),
                                  ("handoff", views[f"{mode}_sdc"])):
                    jobs.append((f"sdc_{kind}_{mode}_{corner}", "sta",
                                 {**common, "HXE_VIEW": "netlist", "HXE_NETLIST": str(views["netlist"]),
                                  "HXE_TIMING_SDC": str(sdc),
                                  "HXE_WRITE_SDC": str(work / f"written_{kind}_{mode}_{corner}.sdc")}))
    figures = run_sessions(arguments, work, jobs, faults)
    summary = {"arcs": [], "sta_arcs": [], "absent": 0, "sdc": [], "skipped": skipped, "clocks": [],
               "shift_arcs": []}
    clock_ports = {port for port, reason in skipped.items() if reason == "clock port"}
    scan_ports = {port: direction for port, direction in ports.items() if SCAN_PORT.fullmatch(port)}

    for corner in arguments.corners if "liberty" in arguments.parts else []:
        layout, netlist, model = (figures.get(f"arcs_{view}_{corner}") for view in ("layout", "netlist", "top"))
        if model and (not model["model"] or model["model"].group(1) != "1"):
            faults.append(f"top {corner}: the top module does not hold one instance of the model")
        if layout and model:
            rows, absent = compare_ports(corner, layout, model, ports, skipped, faults, "model against the router")
            if not rows:
                faults.append(f"model against the router {corner}: no arc to compare")
            summary["arcs"] += rows
            summary["absent"] += absent
        if netlist and model:
            rows, _ = compare_ports(corner, netlist, model, ports, skipped, faults, "model against the timer",
                                    one_sided=True)
            if not rows:
                faults.append(f"model against the timer {corner}: no arc to compare")
            summary["sta_arcs"] += rows
        clocks_top = figures.get(f"clocks_top_{corner}")
        if layout and clocks_top:
            rows = compare_clocks(corner, layout, clocks_top, clock_ports, faults, "clock pins against the router")
            if not rows:
                faults.append(f"clock pins against the router {corner}: no clock figure to compare")
            summary["clocks"] += rows
        if "shift" in arguments.modes:
            shift_layout, shift_top = (figures.get(f"shift_{view}_{corner}") for view in ("layout", "top"))
            if shift_layout and shift_top:
                rows, _ = compare_ports(corner, shift_layout, shift_top, scan_ports, skipped, faults,
                                        "shift, model against the router")
                if not rows:
                    faults.append(f"shift, model against the router {corner}: no scan port arc to compare")
                summary["shift_arcs"] += rows

    for mode in arguments.modes if "sdc" in arguments.parts else []:
        for corner in arguments.corners:
            project, handoff = (figures.get(f"sdc_{kind}_{mode}_{corner}") for kind in ("project", "handoff"))
            if not project or not handoff:
                continue
            label = f"hand-off SDC {mode} {corner}"
            references = compare_written(work, mode, corner, label, faults)
            worst = {}
            for key, name in (("max", "setup"), ("min", "hold")):
                difference = handoff["worst"][key] - project["worst"][key]
                worst[name] = (project["worst"][key], handoff["worst"][key])
                if abs(difference) > SDC_TOLERANCE_PS:
                    faults.append(f"{label}: worst {name} slack {handoff['worst'][key]:.2f} ps, "
                                  f"{project['worst'][key]:.2f} ps with the project's constraints")
            largest = (0.0, "")
            compared = 0
            for port, direction in sorted(ports.items()):
                if port not in project["ports"] or port not in handoff["ports"]:
                    faults.append(f"{label}: port {port} has no figures")
                    continue
                for check, ours, theirs in zip(("setup rise", "setup fall", "hold rise", "hold fall"),
                                               project["ports"][port][1], handoff["ports"][port][1]):
                    if (ours is None) != (theirs is None):
                        faults.append(f"{label}: {port} {check} is timed with one file only")
                        continue
                    if ours is None:
                        continue
                    compared += 1
                    if abs(theirs - ours) > abs(largest[0]):
                        largest = (theirs - ours, f"{port} {check}")
                    if abs(theirs - ours) > SDC_TOLERANCE_PS:
                        faults.append(f"{label}: {port} {check} slack {theirs:.2f} ps, {ours:.2f} ps with the "
                                      f"project's constraints")
            if compared == 0:
                faults.append(f"{label}: no port slack to compare")
            summary["sdc"].append((mode, corner, worst, compared, largest, references))
    return summary


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views of a block as a top level does and "
                                                 "hold them to the block's own layout and timing.")
    parser.add_argument("--dir", required=True, help="folder of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True, help="flow settings with the pin layers and orders")
    parser.add_argument("--placement", required=True, help="final DEF whose pins the LEF must repeat")
    parser.add_argument("--database", required=True, help="final database, timed by the router")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its layer map")
    parser.add_argument("--lib-dir", required=True, help="folder of the cell and macro Liberty files")
    parser.add_argument("--constraints", default="constraints", help="folder of the project's own constraints")
    parser.add_argument("--sdc-name", help="the level's constraints are NAME_MODE.sdc; default the top's name")
    parser.add_argument("--router", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--work", help="folder for the sessions' files; default DIR/check")
    parser.add_argument("--jobs", type=int, default=4, help="timer sessions at once")
    parser.add_argument("--parts", nargs="+", default=["layout", "liberty", "sdc"],
                        choices=["layout", "liberty", "sdc"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "FF"])
    parser.add_argument("--lef", help="in place of DIR/TOP.lef")
    parser.add_argument("--slow-liberty", help="in place of DIR/TOP_ss.lib")
    parser.add_argument("--fast-liberty", help="in place of DIR/TOP_ff.lib")
    parser.add_argument("--func-sdc", help="in place of DIR/TOP_func.sdc")
    parser.add_argument("--expect-fault", action="append", default=[], metavar="PATTERN",
                        help="bad input: pass only if the check fails with a fault matching each pattern")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.dir)
    top = arguments.top
    work = pathlib.Path(arguments.work or folder / "check")
    work.mkdir(parents=True, exist_ok=True)
    views = {
        "gds": folder / f"{top}.gds", "lef": pathlib.Path(arguments.lef or folder / f"{top}.lef"),
        "netlist": folder / f"{top}.v",
        "slow": pathlib.Path(arguments.slow_liberty or folder / f"{top}_ss.lib"),
        "fast": pathlib.Path(arguments.fast_liberty or folder / f"{top}_ff.lib"),
        "ss_spef": folder / f"{top}_ss.spef", "ff_spef": folder / f"{top}_ff.spef",
        "func_sdc": pathlib.Path(arguments.func_sdc or folder / f"{top}_func.sdc"),
        "shift_sdc": folder / f"{top}_shift.sdc",
        "model_ss_sdc": folder / "model_ss.sdc", "model_ff_sdc": folder / "model_ff.sdc",
    }
    faults = []
    missing = [str(path) for path in views.values() if not path.is_file() or path.stat().st_size == 0]
    if missing:
        faults.append("missing or empty views: " + ", ".join(missing))
        return saved(finish(arguments, faults), work)

    ports, declarations = netlist_ports(views["netlist"], top)
    say("| view | figure |")
    say("|---|---|")
    say(f"| netlist | {len(ports)} ports |")

    if "layout" in arguments.parts:
        lef = read_lef(arguments, views["lef"], top, work, faults)
        if lef:
            placed = placed_pins(arguments.placement)
            orders = {"west": read_pin_order(settings_value(arguments.settings, "PIN_ORDER_WEST")[0]),
                      "east": read_pin_order(settings_value(arguments.settings, "PIN_ORDER_EAST")[0])}
            horizontal = settings_value(arguments.settings, "IO_PLACER_H")
            vertical = settings_value(arguments.settings, "IO_PLACER_V")
            shapes = check_lef(lef, ports, placed, orders, horizontal, vertical, faults)
            matched = check_gds(views["gds"], arguments.lyt, top, lef, faults)
            say(f"| LEF | {lef['width']} x {lef['height']} um, {len(lef['pins'])} pins, {shapes} shapes, "
                  f"{len(orders['west'])} west and {len(orders['east'])} east pins in order |")
            say(f"| GDS | top cell {top}, outline as the LEF's, {matched} pin shapes as the LEF's |")

    if "liberty" in arguments.parts:
        slow = check_liberty(views["slow"], top, ports, faults)
        fast = check_liberty(views["fast"], top, ports, faults)
        compare_corners(slow.get("times", {}), fast.get("times", {}), faults)
        for corner in ("ss", "ff"):
            if re.search(r"^\s*set_driving_cell\s", views[f"model_{corner}_sdc"].read_text(), re.M):
                faults.append(f"SDC {views[f'model_{corner}_sdc']}: the model's constraints keep set_driving_cell")

    if "sdc" in arguments.parts:
        for mode in arguments.modes:
            check_plain_sdc(views[f"{mode}_sdc"], faults)

    if "liberty" in arguments.parts or "sdc" in arguments.parts:
        summary = check_timing(arguments, views, ports, declarations, work, faults)
        for port, reason in sorted(summary["skipped"].items()):
            say(f"| not compared | {port}: {reason} |")
        if summary["arcs"]:
            say(f"| arcs against the router | {len(summary['arcs'])} compared, {summary['absent']} absent from "
                f"both views, largest {max(abs(row[5]) for row in summary['arcs']):.2f} ps, "
                f"tolerance {TOLERANCE_PS} ps |")
            write_rows(work / "arcs_router.tsv", summary["arcs"])
        if summary["sta_arcs"]:
            pessimistic = [row for row in summary["sta_arcs"] if row[5] < -TOLERANCE_PS]
            say(f"| arcs against the timer | {len(summary['sta_arcs'])} compared, the model at most "
                f"{max(row[5] for row in summary['sta_arcs']):+.2f} ps optimistic, "
                f"{min(row[5] for row in summary['sta_arcs']):+.2f} ps pessimistic, {len(pessimistic)} arcs "
                f"more than {TOLERANCE_PS} ps pessimistic |")
            write_rows(work / "arcs_timer.tsv", summary["sta_arcs"])
        if summary["shift_arcs"]:
            say(f"| scan arcs against the router in shift | {len(summary['shift_arcs'])} compared, largest "
                f"{max(abs(row[5]) for row in summary['shift_arcs']):.2f} ps, tolerance {TOLERANCE_PS} ps |")
            write_rows(work / "arcs_shift.tsv", summary["shift_arcs"])
        if summary["clocks"]:
            widths = [row for row in summary["clocks"] if row[6] is not None]
            say(f"| clock pins against the router | {len(summary['clocks'])} figures compared, largest "
                f"{max(abs(row[5]) for row in summary['clocks']):.2f} ps, tolerance {TOLERANCE_PS} ps; against "
                f"the block's pulse widths with reconvergence pessimism removed the model is up to "
                f"{max(row[6] - row[4] for row in widths):.2f} ps pessimistic |")
        if summary["arcs"]:
            report_rows("Model against the router's timing of the block", summary["arcs"])
        if summary["sta_arcs"]:
            report_rows("Model against the timer's timing of the block", summary["sta_arcs"])
        if summary["shift_arcs"]:
            report_rows("Scan ports in shift, functional model against the router's timing of the block",
                        summary["shift_arcs"])
        if summary["clocks"]:
            say("\nClock pins, model against the router's timing of the block (ps)")
            say("| corner | clock | figure | block | model | model - block | block with CRPR |")
            say("|---|---|---|---|---|---|---|")
            for corner, clock, figure, ours, theirs, difference, with_crpr in summary["clocks"]:
                say(f"| {corner} | {clock} | {figure} | {ours:.2f} | {theirs:.2f} | {difference:+.2f} | "
                    f"{'' if with_crpr is None else f'{with_crpr:.2f}'} |")
        if summary["sdc"]:
            say("\nHand-off constraints against the project's own (project / hand-off)")
            say("| mode | corner | worst setup (ps) | worst hold (ps) | port checks | largest difference |")
            say("|---|---|---|---|---|---|")
            for mode, corner, worst, compared, (difference, where), _ in summary["sdc"]:
                say(f"| {mode} | {corner} | {worst['setup'][0]:.2f} / {worst['setup'][1]:.2f} | "
                    f"{worst['hold'][0]:.2f} / {worst['hold'][1]:.2f} | {compared} | "
                    f"{difference:+.2f} ps ({where or 'none'}) |")
            say("\nReference pins where the two files differ, as the timer holds them")
            for mode, corner, _, _, _, references in summary["sdc"]:
                ours, theirs = (set(references.get(kind, [])) for kind in ("project", "handoff"))
                if ours != theirs:
                    say(f"- {mode} {corner}: {', '.join(sorted(ours - theirs))} (project), "
                        f"{', '.join(sorted(theirs - ours))} (hand-off)")
    return saved(finish(arguments, faults), work)


def finish(arguments, faults):
    for fault in faults:
        say(f"FAULT {fault}")
    if arguments.expect_fault:
        unmatched = [pattern for pattern in arguments.expect_fault
                     if not any(re.search(pattern, fault) for fault in faults)]
        if faults and not unmatched:
            say(f"HANDOFF SELFTEST PASS: the check failed as expected ({len(faults)} faults)")
            return 0
        say(f"HANDOFF SELFTEST FAIL: expected faults not seen: {unmatched}")
        return 1
    if faults:
        say(f"HANDOFF CHECK FAIL: {len(faults)} faults")
        return 1
    say("HANDOFF CHECK PASS")
    return 0


def saved(status, work):
    (work / "report.md").write_text("\n".join(REPORT) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
