#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import subprocess
import sys
import tempfile

EDGE_TOLERANCE_UM = 0.001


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


# NETLIST PORTS
def netlist_ports(path, top):
    text = read_text(path)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise SystemExit(f"netlist: no module {top} in {path}")
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", module.group(1), re.M):
        bounds = tuple(int(value) for value in re.findall(r"\d+", width)) if width else None
        for name in names.split(","):
            for bit in expand(name.strip(), bounds):
                ports[bit] = direction
    return ports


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
        pins[name.group(1)] = (shape.group(1), box)
    return pins


# LEF ABSTRACT
def lef_macro(path, top):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+" + re.escape(top) + r"\s*$(.*?)^END\s+" + re.escape(top) + r"\s*$", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"LEF: no macro {top} in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, [float(value) for value in found.groups()]))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes)
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(box, width, height):
    if box[0] <= EDGE_TOLERANCE_UM:
        return "west"
    if box[2] >= width - EDGE_TOLERANCE_UM:
        return "east"
    if box[1] <= EDGE_TOLERANCE_UM:
        return "south"
    if box[3] >= height - EDGE_TOLERANCE_UM:
        return "north"
    return None


def settings_layers(path):
    text = pathlib.Path(path).read_text()
    layers = {}
    for key in ("IO_PLACER_H", "IO_PLACER_V"):
        found = re.search(r"^set\s+" + key + r"\s+\{([^}]*)\}", text, re.M)
        if not found:
            raise SystemExit(f"settings: no {key} in {path}")
        layers[key] = found.group(1).split()
    return layers["IO_PLACER_H"], layers["IO_PLACER_V"]


def check_lef(path, top, ports, placed, horizontal, vertical, faults):
    width, height, pins = lef_macro(path, top)
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    for port, direction in sorted(ports.items()):
        if port not in pins:
            faults.append(f"LEF: port {port} has no pin")
            continue
        pin_direction, _, shapes = pins[port]
        if pin_direction != directions[direction]:
            faults.append(f"LEF: pin {port} is {pin_direction}, the netlist has {direction}")
        edges = [(layer, box, edge_of(box, width, height)) for layer, box in shapes]
        on_edge = [(layer, box, edge) for layer, box, edge in edges if edge]
        if not on_edge:
            faults.append(f"LEF: pin {port} has no shape on the block's edge")
            continue
        layer, box, edge = on_edge[0]
        allowed = horizontal if edge in ("west", "east") else vertical
        if layer not in allowed:
            faults.append(f"LEF: pin {port} is on {layer} at the {edge} edge, not on {' or '.join(allowed)}")
        if port not in placed:
            faults.append(f"LEF: pin {port} is not among the placed pins")
            continue
        placed_layer, placed_box = placed[port]
        if placed_layer != layer or any(abs(a - b) > EDGE_TOLERANCE_UM for a, b in zip(placed_box, box)):
            faults.append(f"LEF: pin {port} is {layer} {box}, placed as {placed_layer} {placed_box}")
    signal_pins = {name for name, (_, use, _) in pins.items() if use not in ("POWER", "GROUND")}
    for extra in sorted(signal_pins - set(ports)):
        faults.append(f"LEF: pin {extra} is not a port of the netlist")
    for use in ("POWER", "GROUND"):
        if not any(pin_use == use for _, pin_use, _ in pins.values()):
            faults.append(f"LEF: no {use.lower()} pin")
    return width, height, len(pins)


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
    for line in text.splitlines():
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
                raise ValueError("unbalanced braces")
        else:
            found = re.match(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;$", line)
            if found:
                stack[-1].attributes[found.group(1)] = found.group(2).strip()
                continue
            found = re.match(r"^(\w+)\s*\((.*)\)\s*;$", line)
            if found:
                stack[-1].attributes[found.group(1)] = found.group(2)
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


def clock_to_output(pin, clock):
    # Late and early first entries of the rising-edge arcs; the writer marks the early group by sdf_cond.
    times = {}
    for timing in pin.children("timing"):
        if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != "rising_edge":
            continue
        kind = "early" if "sdf_cond" in timing.attributes else "late"
        tables = [first_value(table) for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
        tables = [value for value in tables if value is not None]
        if tables:
            times[kind] = max(tables)
    return times


def readback(path, top):
    # A fresh timer must read the file and find the cell and its pins.
    with tempfile.TemporaryDirectory() as folder:
        script = pathlib.Path(folder) / "readback.tcl"
        script.write_text(f"read_liberty {{{pathlib.Path(path).resolve()}}}\n"
                          f"puts \"readback [llength [get_lib_cells */{top}]] [llength [get_lib_pins */{top}/*]]\"\n")
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True, timeout=300)
    found = re.search(r"^readback (\d+) (\d+)$", result.stdout, re.M)
    if result.returncode != 0 or not found or found.group(1) != "1":
        message = (result.stdout + result.stderr).strip().splitlines()[-3:]
        return None, f"Liberty {path}: the timer did not read it back ({' | '.join(message)})"
    return int(found.group(2)), None


def check_liberty(path, top, ports, apb_outputs, faults):
    pin_count, fault = readback(path, top)
    if fault:
        faults.append(fault)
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
    clocks = sorted(name for name, pin in pins.items() if pin.attributes.get("clock") == "true")
    if clocks != ["apb_clk", "core_clk"]:
        faults.append(f"Liberty {path}: clock pins {clocks}, expected apb_clk and core_clk")
    times = {}
    for port, direction in sorted(ports.items()):
        if direction != "output" or port not in pins:
            continue
        clock = "apb_clk" if re.fullmatch(apb_outputs, port) else "core_clk"
        found = clock_to_output(pins[port], clock)
        if "late" not in found or "early" not in found:
            faults.append(f"Liberty {path}: output {port} has no early and late arc from {clock}")
            continue
        times[port] = found
    return {"pins": len(pins), "readback_pins": pin_count, "times": times}


def compare_corners(slow, fast, faults):
    not_faster = []
    for port in sorted(set(slow) & set(fast)):
        for kind in ("late", "early"):
            if fast[port][kind] >= slow[port][kind]:
                not_faster.append(f"{port} {kind} {fast[port][kind]:.1f} ps at FF, {slow[port][kind]:.1f} ps at SS")
    if not_faster:
        faults.append(f"Liberty: the fast view's clock-to-output is not below the slow one's on "
                      f"{len(not_faster)} arcs, first {not_faster[0]}")


# SPEF, GDS AND CONSTRAINTS
def check_spef(path, top, ports, faults):
    design = None
    names = {}
    listed = set()
    nets = 0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                nets += 1
            elif section == "names" and line.startswith("*"):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif section == "ports" and line.strip():
                key = line.split()[0]
                listed.add(names.get(key, key).replace("\\", ""))
    if design != top:
        faults.append(f"SPEF {path}: design {design}, expected {top}")
    missing = sorted(set(ports) - listed)
    if missing:
        faults.append(f"SPEF {path}: {len(missing)} ports not listed, first {missing[0]}")
    if nets == 0:
        faults.append(f"SPEF {path}: no nets")
    return nets


def check_gds(path, top, width, height, faults):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        faults.append(f"GDS {path}: top cells {tops}, expected {top}")
        return
    box = layout.top_cell().dbbox()
    if box.width() < width - EDGE_TOLERANCE_UM or box.height() < height - EDGE_TOLERANCE_UM:
        faults.append(f"GDS {path}: {box.width():.3f} x {box.height():.3f} um, smaller than the LEF's outline")


def check_constraints(path, drivers, faults):
    text = pathlib.Path(path).read_text()
    for clock in ("core_clk", "apb_clk"):
        if not re.search(r"^create_clock\s.*-name\s+" + clock + r"\b", text, re.M):
            faults.append(f"SDC {path}: no clock {clock}")
    for command in ("set_input_delay", "set_output_delay"):
        if not re.search(r"^" + command + r"\s", text, re.M):
            faults.append(f"SDC {path}: no {command}")
    if re.search(r"^\s*source\s+constraints/", text, re.M):
        faults.append(f"SDC {path}: still sources a file of the repository")
    if drivers != bool(re.search(r"^\s*set_driving_cell\s", text, re.M)):
        faults.append(f"SDC {path}: set_driving_cell " + ("missing" if drivers else "left in"))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a block against its netlist.")
    parser.add_argument("--dir", required=True, help="folder of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True, help="flow settings with the pin layers")
    parser.add_argument("--placement", required=True, help="final DEF whose pins the LEF must repeat")
    parser.add_argument("--slow-liberty", help="in place of DIR/TOP_ss.lib")
    parser.add_argument("--fast-liberty", help="in place of DIR/TOP_ff.lib")
    parser.add_argument("--apb-outputs", default=r"apb_\w+(\[\d+\])?|scan_out\[16\]",
                        help="outputs timed from apb_clk; every other output from core_clk")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.dir)
    top = arguments.top
    views = {
        "gds": folder / f"{top}.gds", "lef": folder / f"{top}.lef", "netlist": folder / f"{top}.v",
        "slow": pathlib.Path(arguments.slow_liberty or folder / f"{top}_ss.lib"),
        "fast": pathlib.Path(arguments.fast_liberty or folder / f"{top}_ff.lib"),
        "slow_spef": folder / f"{top}_ss.spef", "fast_spef": folder / f"{top}_ff.spef",
        "sdc": folder / f"{top}_func.sdc",
    }
    faults = []
    missing = [str(path) for path in views.values() if not path.is_file() or path.stat().st_size == 0]
    if missing:
        print("HANDOFF CHECK FAIL: missing or empty views: " + ", ".join(missing))
        return 1

    ports = netlist_ports(views["netlist"], top)
    placed = placed_pins(arguments.placement)
    horizontal, vertical = settings_layers(arguments.settings)
    width, height, lef_pins = check_lef(views["lef"], top, ports, placed, horizontal, vertical, faults)
    slow = check_liberty(views["slow"], top, ports, arguments.apb_outputs, faults)
    fast = check_liberty(views["fast"], top, ports, arguments.apb_outputs, faults)
    compare_corners(slow.get("times", {}), fast.get("times", {}), faults)
    spef_nets = {corner: check_spef(views[f"{corner}_spef"], top, ports, faults) for corner in ("slow", "fast")}
    check_gds(views["gds"], top, width, height, faults)
    check_constraints(views["sdc"], True, faults)
    for corner in ("ss", "ff"):
        model_constraints = folder / f"model_{corner}.sdc"
        if model_constraints.is_file():
            check_constraints(model_constraints, False, faults)
        else:
            faults.append(f"SDC {model_constraints}: the timing model's constraints are missing")

    print("| view | figure |")
    print("|---|---|")
    print(f"| netlist | {len(ports)} ports |")
    print(f"| LEF | {width} x {height} um, {lef_pins} pins (power included) |")
    for corner, result in (("SS", slow), ("FF", fast)):
        times = result.get("times", {})
        if times:
            late = [value["late"] for value in times.values()]
            early = [value["early"] for value in times.values()]
            print(f"| Liberty {corner} | {result['pins']} pins, {result['readback_pins']} read back, "
                  f"clock-to-output late {min(late):.1f} to {max(late):.1f} ps, "
                  f"early {min(early):.1f} to {max(early):.1f} ps, {len(times)} outputs |")
    for corner in ("slow", "fast"):
        print(f"| SPEF {corner} | {spef_nets[corner]} nets |")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"HANDOFF CHECK FAIL: {len(faults)} faults")
        return 1
    print("HANDOFF CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
