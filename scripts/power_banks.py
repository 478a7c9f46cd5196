#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import itertools
import json
import re
import statistics
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "scripts"))
import picture  # noqa: E402
import power_split  # noqa: E402

# CELLS AND PINS
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
REGISTER = power_split.REGISTER
CLOCK_GATE = power_split.CLOCK_GATE
PASS_CELL = re.compile(r"^(BUF|INV|HB)")
INVERTER = re.compile(r"^INV")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUT_PIN = re.compile(r"^(Y|Q|QN|GCLK|CON|SN|H|L|rd_out.*|rdata_out.*)$")
BIT = re.compile(r"\\?\[\d+\\?\]")
CLOCKS = ["core_clk", "apb_clk"]
RESET_PORT = "core_rst_n"

# A bank whose every bit changes in fewer cycles than this is listed as rare, as in release 1.0's record.
RARE = 0.05

# Synthesis gates a bank with one enable of LP_GATE_BITS to LP_GATE_MAX_BITS bits (lp/lp.mk).
GATE_BITS = 8
GATE_MAX_BITS = 64

# The hold select of an enable is looked for among at most this many nets in front of D, the stored value included.
CONE_LEAVES = 16

# FIXES
# Each fix gates the free-running flops that its pattern matches, one gate for each value of the pattern's
# group divided by "per". A gate opens in the sum of the shares of cycles of its terms, with {key} the gate's
# index: "changes" is how often the gate's own bits change (one bit an event), "change" and "duty" take a
# named flop's changes or high share, and "gates" the open share of release 1.4's gates that it replaces.
# "reset" counts the reset cycles once, or twice where the gate also opens in the cycle after reset. "hold" marks
# a gate shared by words loaded in different cycles, whose flops then need a hold multiplexer each. Its inputs
# see the changes that the flops' D pins see, and are taken to draw what the D pins draw now.
FIXES = [
    {"name": "reorder valid bits, a gate per eight sets", "built": True,
     "flops": r"u_reorder\.way_valid\[(\d+)\]\[\d\]", "per": 8, "open": [("changes",)], "reset": 1},
    {"name": "reorder tag fields, a gate per eight sets for 64 gates per set", "built": True,
     "gates": r"u_reorder\.g_set\[(\d+)\]\.u_tag_gate\.", "per": 8, "open": [("gates",)], "reset": 0},
    {"name": "framer counts, slots and space flag, a gate per link", "built": True,
     "flops": r"u_tx_frame\.(?:reserved_count|pending_count|ready_count|outstanding|rows_written|write_slot|read_slot"
              r"|tf_space)\[(\d)\]", "per": 1, "reset": 2,
     "open": [("change", r"u_tx_frame\.rows_written\[{key}\]\[0\]"), ("duty", r"u_tx_frame\.load_row\[{key}\]"),
              ("duty", r"u_tx_frame\.load_first\[{key}\]"), ("duty", r"u_tx_frame\.credit_in\[{key}\]")]},
    {"name": "framer output word behind tx_data, a gate per link", "built": True,
     "flops": r"u_tx_frame\.g_link\[(\d)\]\.pkt_word\[", "per": 1, "reset": 2,
     "open": [("duty", r"u_tx_frame\.tx_valid\[{key}\]")]},
    {"name": "pre-multiplier row schedule, a gate per lane", "built": False,
     "flops": r"u_premul\.schedule\[(\d)\]\[", "per": 1, "reset": 1,
     "open": [("duty", r"u_premul\.schedule\[{key}\]\[\d\]\[5\]"), ("duty", r"u_premul\.tf_reserve")]},
    {"name": "framer read sequencing, a gate per link", "built": False,
     "flops": r"u_tx_frame\.(?:active|phase|read_row|words_left|tx_valid|load_row|load_first|cnt_tx_packet)\[(\d)\]",
     "per": 1, "reset": 2,
     "open": [("duty", r"u_tx_frame\.active\[{key}\]"), ("duty", r"u_tx_frame\.tx_valid\[{key}\]"),
              ("duty", r"u_tx_frame\.can_start\[{key}\]")]},
    {"name": "deframer word counts, a gate per link", "built": False,
     "flops": r"u_rx_deframe\.g_link\[(\d)\]\.word_count\[", "per": 1, "reset": 1,
     "open": [("duty", r"u_rx_deframe\.g_link\[{key}\]\.word_valid")]},
    {"name": "deframer assembly words, a gate per three words for one per word", "built": False,
     "gates": r"u_rx_deframe\.g_link\[(\d)\]\.g_word\[(\d+)\]\.u_word_gate\.", "per": 3, "open": [("gates",)],
     "reset": 0, "hold": True},
]


class InputError(Exception):
    pass


# INPUTS
def read_activity(path):
    """Transition density per second and high share of every pin and port, by the name without escapes."""
    activity = {}
    applying = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if text.startswith("foreach "):
                applying = True
            if applying or not text:
                continue
            match = ACTIVITY_LINE.match(text)
            if not match:
                raise InputError(f"{path}:{number}: line not read: {text[:100]}")
            try:
                values = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: density or duty is not a number") from None
            if values[0] < 0 or not 0 <= values[1] <= 1:
                raise InputError(f"{path}:{number}: density {values[0]} or duty {values[1]} out of range")
            name = match.group(1).replace("\\", "")
            if name in activity:
                raise InputError(f"{path}:{number}: {name} is set twice")
            activity[name] = values
    if not applying:
        raise InputError(f"{path}: cut off before the loop that applies the activity")
    if not activity:
        raise InputError(f"{path}: no activity lines")
    return activity


def read_power_script(path):
    """The activity file and the Liberty files that sign-off's power script read, relative ones from its folder."""
    text = Path(path).read_text()
    annotate = re.search(r'^set ::so::annotate "([^"]+)"', text, re.M)
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not annotate or not libraries:
        raise InputError(f"{path}: no activity file or no Liberty list")
    cells = [name for name in re.findall(r'"([^"]+)"', libraries.group(1)) if "asap7sc7p5t" in name]
    if not cells:
        raise InputError(f"{path}: no standard-cell Liberty in the list")
    return Path(path).parent / annotate.group(1), [str(Path(path).parent / name) for name in cells]


def read_functions(paths):
    """Output functions and input pins of every standard cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                text = line.strip()
                if text.startswith("cell ("):
                    cell = text[6:text.index(")")].strip('"')
                    cells[cell] = {"inputs": [], "function": {}}
                    pin = None
                elif text.startswith("pin ("):
                    pin = text[5:text.index(")")].strip('"')
                elif cell and pin and text.startswith("direction") and "input" in text:
                    cells[cell]["inputs"].append(pin)
                elif cell and pin and text.startswith("function"):
                    cells[cell]["function"][pin] = text.split(":", 1)[1].strip(' ;"')
    if not cells:
        raise InputError("no cells in the Liberty files")
    return cells


def read_report(path, layout):
    """The run's name and figures, once the layout is known to be the one that the run read."""
    report = json.loads(Path(path).read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{path}: no figure {key}")
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    read = [name for name, value in report.get("inputs", {}).items() if name.endswith(".def")]
    if not any(report["inputs"][name] == digest for name in read):
        raise InputError(f"{layout} (sha256 {digest[:8]}) is not the layout of {path} ({', '.join(read) or 'none'})")
    return report.get("name", "?"), figures, digest


def input_ports(text, path):
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no PINS section")
    return {name for name, direction in re.findall(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)",
                                                     section.group(1), re.M | re.S) if direction == "INPUT"}


# NETS
class Netlist:
    def __init__(self, components, nets, inputs):
        self.components = components
        self.net_of = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for index, (pins, _) in enumerate(nets):
            for component, pin in pins:
                self.net_of[component, pin] = index
                if (pin in inputs) if component == "PIN" else OUTPUT_PIN.match(pin.replace("\\", "")):
                    self.driver[index] = (component, pin)
                elif component != "PIN":
                    self.loads[index].append((component, pin))

    def master(self, component):
        return self.components[component][0]

    def output(self, flop):
        return "QN" if (flop, "QN") in self.net_of else "Q"

    def source(self, net):
        """The net above a chain of buffers and inverters, and whether the chain inverts."""
        inverted = False
        for _ in range(32):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not PASS_CELL.match(self.master(driver[0])):
                break
            inverted ^= bool(INVERTER.match(self.master(driver[0])))
            net = self.net_of[driver[0], "A"]
        return net, inverted


# CLOCK TREE
def walk_clock(netlist, port):
    """Depth, the gate above if any, and the sinks of each tree cell, for every cell that a clock port reaches."""
    start = netlist.net_of.get(("PIN", port))
    if start is None:
        raise InputError(f"the clock port {port} drives no net")
    reached = {}
    sinks = {}
    pending = [(start, 0, None)]
    while pending:
        net, depth, gate = pending.pop()
        for component, pin in netlist.loads[net]:
            master = netlist.master(component)
            if component in reached:
                # The staging macros take the clock on both their read and write pins.
                if not REGISTER.match(master) and (PASS_CELL.match(master) or CLOCK_GATE.match(master)):
                    raise InputError(f"{component} is reached twice from {port}")
                continue
            reached[component] = (depth + 1, gate)
            if PASS_CELL.match(master) or (CLOCK_GATE.match(master) and pin == "CLK"):
                onward = netlist.net_of.get((component, "GCLK" if CLOCK_GATE.match(master) else "Y"))
                if onward is None:
                    raise InputError(f"the clock cell {component} drives nothing")
                sinks[component] = netlist.loads[onward]
                pending.append((onward, depth + 1, component if CLOCK_GATE.match(master) else gate))
    return reached, sinks


def tree_kind(netlist, component, gate, sinks):
    master = netlist.master(component)
    if CLOCK_GATE.match(master):
        return "clock gates"
    kinds = {"register" if REGISTER.match(netlist.master(sink)) else "gate" if CLOCK_GATE.match(netlist.master(sink))
             else "buffer" if PASS_CELL.match(netlist.master(sink)) else "macro" for sink, _ in sinks}
    if gate:
        return "buffers behind gates"
    if "buffer" in kinds:
        return "upper buffers"
    if kinds == {"register"}:
        return "leaves at registers"
    if kinds == {"gate"}:
        return "leaves at gates"
    if "macro" in kinds:
        return "leaves at macros"
    return "leaves at registers and gates"


# HOLD SELECT OF AN ENABLE
# A flop whose RTL has an enable reaches the layout as a flop behind logic that feeds its own output back. Its
# hold select is a net of that logic, at most three cells before D, for which D equals the stored value whatever
# the other nets are. The logic is evaluated on all values of its nets at once, one bit of an integer a row.
compiled = {}
masks = {}


def function_of(text):
    if text not in compiled:
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", expression)
        compiled[text] = compile(expression, text, "eval")
    return compiled[text]


def variable(index, count):
    """The rows in which variable index is high, among the 2**count rows."""
    if (index, count) not in masks:
        half = 1 << index
        block = ((1 << half) - 1) << half
        masks[index, count] = sum(block << (start * 2 * half) for start in range((1 << count) // (2 * half)))
    return masks[index, count]


def cone(netlist, cells, net, own, depth, leaves):
    net, inverted = netlist.source(net)
    if net == own:
        return ("own", inverted)
    driver = netlist.driver.get(net)
    function = None
    if depth > 0 and driver is not None and driver[0] != "PIN":
        master = netlist.master(driver[0])
        if not REGISTER.match(master) and not CLOCK_GATE.match(master):
            function = cells.get(master, {}).get("function", {}).get(driver[1])
    if not function:
        leaves.setdefault(net, len(leaves) + 1)
        return ("net", net, inverted)
    inputs = {pin: cone(netlist, cells, netlist.net_of[driver[0], pin], own, depth - 1, leaves)
              for pin in cells[netlist.master(driver[0])]["inputs"] if (driver[0], pin) in netlist.net_of}
    return ("cell", function_of(function), inputs, inverted)


def value_of(node, leaves, count, own_value):
    if node[0] == "own":
        return ~own_value if node[1] else own_value
    if node[0] == "net":
        value = variable(leaves[node[1]], count)
        return ~value if node[2] else value
    value = eval(node[1], {}, {"values": {pin: value_of(child, leaves, count, own_value)
                                          for pin, child in node[2].items()}})
    return ~value if node[3] else value


def hold_selects(netlist, cells, flop):
    """Every condition, one (net, value) or two such as an enable and a synchronous reset, under which the flop
    keeps its value."""
    output = netlist.output(flop)
    own = netlist.net_of.get((flop, output))
    data = netlist.net_of.get((flop, "D"))
    if own is None or data is None:
        return []
    for depth in (1, 2, 3):
        leaves = {}
        tree = cone(netlist, cells, data, own, depth, leaves)
        count = len(leaves) + 1
        if count > CONE_LEAVES:
            return []
        every = (1 << (1 << count)) - 1
        stored = variable(0, count)
        changes = (value_of(tree, leaves, count, stored if output == "Q" else ~stored) ^ stored) & every
        rows = {(net, value): variable(index, count) if value else ~variable(index, count) & every
                for net, index in leaves.items() for value in (False, True)}
        found = [(term,) for term, where in rows.items() if not changes & where]
        if not found:
            found = [(first, second) for first, second in itertools.combinations(rows, 2)
                     if first[0] != second[0] and not changes & rows[first] & rows[second]]
        if found:
            return found
    return []


# TABLES
def table(title, header, rows, formats):
    text = [[str(cell) if spec == "s" or cell is None else format(cell, spec) for cell, spec in zip(row, formats)]
            for row in rows]
    widths = [max(len(line[index]) for line in [header] + text) for index in range(len(header))]
    print(title)
    for line in [header] + text:
        print("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                        for index, (cell, width) in enumerate(zip(line, widths))).rstrip())
    print()


def bank_of(name):
    """A flop's register with its indices starred, from its name in the layout."""
    return BIT.sub("[*]", re.sub(r"\$_.*$", "", name.replace("\\", "")))


def main():
    parser = argparse.ArgumentParser(description="Power of a layout by part, unit, clock level, register bank and "
                                                 "toggle rate, with the estimated savings of clock gates.")
    parser.add_argument("--run", default="build/signoff/hxe-eco1", help="the sign-off run's output folder")
    parser.add_argument("--def", dest="def_file", default="build/eco/flow/eco1_final.def", help="its final layout")
    parser.add_argument("--limits", default="signoff/hxe.limits.toml", help="the macros' power figures")
    parser.add_argument("--no-estimates", action="store_true", help="a layout with the gates built: tables only")
    arguments = parser.parse_args()

    try:
        name, figures, digest = read_report(Path(arguments.run) / "report.json", arguments.def_file)
        power = power_split.read_instances(Path(arguments.run) / "power" / "instances.tsv")
        activity_file, libraries = read_power_script(Path(arguments.run) / "power" / "power.tcl")
        activity = read_activity(activity_file)
        cells = read_functions(libraries)
        macro_figures = power_split.read_macro_figures(arguments.limits)
        inputs = input_ports(Path(arguments.def_file).read_text(), arguments.def_file)
        _, components, nets = picture.read_def(arguments.def_file)
        analyse(f"{name} (DEF sha256 {digest[:8]})", figures, power, activity, cells, macro_figures, inputs,
                components, nets, not arguments.no_estimates)
    except KeyError as error:
        print(f"power_banks: no entry for {error}")
        return 1
    except (OSError, ValueError, InputError, tomllib.TOMLDecodeError) as error:
        print(f"power_banks: {error}")
        return 1
    return 0


def analyse(name, figures, power, activity, cells, macro_figures, inputs, components, nets, estimating):
    # LAYOUT AGAINST THE REPORT
    plain = {component.replace("\\", ""): component for component in components}
    if len(plain) != len(components):
        raise InputError("names of the layout collide once their escapes are removed")
    for names, what in ((set(power) - set(plain), "instances of the power report are not in the layout"),
                        (set(plain) - set(power), "cells of the layout have no power")):
        if names:
            raise InputError(f"{len(names)} {what}, first {sorted(names)[0]}")
    changed = sorted(key for key, component in plain.items() if power[key][0] != components[component][0])
    if changed:
        raise InputError(f"{len(changed)} instances have another cell in the layout, first {changed[0]}")
    blocks = {master for master, _, _, _ in components.values() if not power_split.STANDARD_CELL.search(master)}
    unknown = sorted(blocks - set(macro_figures))
    if unknown:
        raise InputError(f"no power figure for the macros {', '.join(unknown)}")

    def watts(component, column=4):
        return power[component.replace("\\", "")][column]

    def pin(component, pin_name):
        key = f"{component.replace(chr(92), '')}.{pin_name}"
        if key not in activity:
            raise InputError(f"no activity for the pin {key}")
        return activity[key]

    for port in CLOCKS + [RESET_PORT]:
        if port not in activity:
            raise InputError(f"no activity for the port {port}")
    cycle_rate = {clock: activity[clock][0] / 2 for clock in CLOCKS}
    core_rate = cycle_rate["core_clk"]
    reset_share = 1 - activity[RESET_PORT][1]

    netlist = Netlist(components, nets, inputs)
    unit, kind = picture.assign_units(components, nets, blocks)
    on_clock = {component for pins, clock in nets if clock for component, _ in pins}
    part = {component: power_split.part_of(components[component][0], cell_kind, component in on_clock)
            for component, cell_kind in kind.items()}
    column = {component: power_split.UNIT_COLUMNS[unit[component]] if component in unit else "none"
              for component in kind}

    # PARTS BY UNIT
    split = collections.defaultdict(float)
    counts = collections.Counter()
    for component, part_name in part.items():
        master = components[component][0]
        split[part_name, column[component]] += 1e3 * watts(component) + macro_figures.get(master, 0.0) * (
            part_name == power_split.MACROS)
        counts[part_name] += 1
    total = sum(split.values())
    checks = [("block", total, figures["power_mw"]),
              ("clock tree", sum(split[power_split.CLOCK_TREE, key] for key in power_split.UNIT_COLUMNS),
               figures["clock_power_mw"]),
              ("registers", sum(split[power_split.REGISTERS, key] for key in power_split.UNIT_COLUMNS),
               figures["sequential_power_mw"])]
    for what, ours, theirs in checks:
        if abs(ours - theirs) > 0.0015:
            raise InputError(f"the {what} adds up to {ours:.4f} mW, the report gives {theirs:.4f} mW")
    print(f"Run {name}: {len(power)} instances, {total:.3f} mW at the report's {figures['power_mw']:.3f} mW, "
          f"core_clk {core_rate / 1e9:.4f} GHz, apb_clk {cycle_rate['apb_clk'] / 1e6:.1f} MHz, core reset in "
          f"{reset_share:.4f} of cycles")
    print()
    rows = [(part_name, *[split[part_name, key] for key in power_split.UNIT_COLUMNS],
             sum(split[part_name, key] for key in power_split.UNIT_COLUMNS), counts[part_name])
            for part_name in power_split.PARTS]
    rows.append(("total", *[sum(split[part_name, key] for part_name in power_split.PARTS)
                            for key in power_split.UNIT_COLUMNS], total, sum(counts.values())))
    table("PARTS BY UNIT (mW)", ["part"] + power_split.UNIT_COLUMNS + ["total", "cells"], rows,
          ["s"] + [".3f"] * (len(power_split.UNIT_COLUMNS) + 1) + ["d"])

    # CLOCK TREE
    reached = {}
    sinks = {}
    clock_of = {}
    for clock in CLOCKS:
        found, found_sinks = walk_clock(netlist, clock)
        reached.update(found)
        sinks.update(found_sinks)
        clock_of.update({component: clock for component in found})
    tree = {component for component, part_name in part.items() if part_name == power_split.CLOCK_TREE}
    strays = sorted(tree - set(sinks))
    if strays:
        raise InputError(f"{len(strays)} clock tree cells are reached from no clock port, first {strays[0]}")
    flops = sorted(component for component in reached if REGISTER.match(netlist.master(component)))
    lost = sorted(component for component in kind if REGISTER.match(components[component][0]) and
                  component not in reached)
    if lost:
        raise InputError(f"{len(lost)} registers are on no clock tree, first {lost[0]}")

    level = {component: tree_kind(netlist, component, reached[component][1], sinks[component]) for component in sinks}
    gate_above = {component: reached[component][1] for component in reached}
    registers_below = collections.Counter()
    for flop in flops:
        if gate_above[flop]:
            registers_below[gate_above[flop]] += 1

    def open_share(gate):
        return pin(gate, "GCLK")[0] / 2 / cycle_rate[clock_of[gate]]

    rows = []
    order = ["upper buffers", "leaves at registers", "leaves at gates", "leaves at macros",
             "leaves at registers and gates", "clock gates", "buffers behind gates"]
    for clock in CLOCKS:
        for kind_name in order:
            members = [component for component in sinks if level[component] == kind_name and
                       clock_of[component] == clock]
            if not members:
                continue
            driven = [sink for component in members for sink, _ in sinks[component]]
            rows.append((f"{clock} {kind_name}", len(members), len(driven),
                         1e3 * sum(watts(component, 1) for component in members),
                         1e3 * sum(watts(component, 2) for component in members),
                         1e3 * sum(watts(component) for component in members)))
    rows.append(("total", len(sinks), None, sum(row[3] for row in rows), sum(row[4] for row in rows),
                 sum(row[5] for row in rows)))
    table("CLOCK TREE BY KIND (mW)", ["cells", "count", "sinks", "internal", "switching", "total"], rows,
          ["s", "d", "d", ".3f", ".3f", ".3f"])

    depth_rows = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    for component in sinks:
        if clock_of[component] != "core_clk":
            continue
        slot = 4 if CLOCK_GATE.match(netlist.master(component)) else 2 if gate_above[component] else 0
        entry = depth_rows[reached[component][0]]
        entry[slot] += 1
        entry[slot + 1] += 1e3 * watts(component)
    table("CORE_CLK TREE BY LEVEL FROM THE PORT, GATES COUNTED AS A LEVEL (mW)",
          ["level", "free-running", "mW", "behind gates", "mW", "gates", "mW"],
          [(depth, *depth_rows[depth]) for depth in sorted(depth_rows)], ["d", "d", ".3f", "d", ".3f", "d", ".3f"])

    families = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    below = collections.defaultdict(float)
    for component in sinks:
        if gate_above[component] and not CLOCK_GATE.match(netlist.master(component)):
            below[gate_above[component]] += watts(component)
    gates = [component for component in sinks if CLOCK_GATE.match(netlist.master(component))]
    for gate in gates:
        entry = families[BIT.sub("[*]", re.sub(r"\.u_icg$", "", gate.replace("\\", ""))), clock_of[gate]]
        entry[0] += 1
        entry[1] += registers_below[gate]
        entry[2] += open_share(gate)
        entry[3] += 1e3 * watts(gate, 1)
        entry[4] += 1e3 * watts(gate, 2)
        entry[5] += 1e3 * below[gate]
    table("CLOCK GATES BY FAMILY (open: mean share of cycles; mW)",
          ["gates", "clock", "count", "registers", "open", "internal", "switching", "buffers behind"],
          [(family, clock, entry[0], entry[1], entry[2] / entry[0], *entry[3:])
           for (family, clock), entry in sorted(families.items(), key=lambda item: -sum(item[1][3:]))],
          ["s", "s", "d", "d", ".4f", ".4f", ".4f", ".4f"])

    # COSTS OF A CLOCK SINK
    # A free-running leaf costs its buffer and net, shared among its sinks. A flop's clock pin costs, in each cycle
    # that its clock runs, the internal power of a flop of its cell whose D and Q never change, divided by the
    # share of cycles its clock runs. Behind a gate a sink costs the gated net and buffers in the cycles the gate
    # is open, and a gate with its enable low costs its internal power.
    def per_sink(kind_name, clock):
        members = [component for component in sinks if level[component] == kind_name and clock_of[component] == clock]
        driven = sum(len(sinks[component]) for component in members)
        if not driven:
            raise InputError(f"no {kind_name} on {clock}")
        return sum(watts(component) for component in members) / driven

    register_sink = {clock: per_sink("leaves at registers", clock) for clock in CLOCKS}
    gate_sink = per_sink("leaves at gates", "core_clk")
    opened = sum(open_share(gate) * registers_below[gate] for gate in gates if clock_of[gate] == "core_clk")
    gated_sink = sum(watts(gate, 2) + below[gate] for gate in gates if clock_of[gate] == "core_clk") / opened
    shut = [watts(gate, 1) for gate in gates if open_share(gate) < RARE and clock_of[gate] == "core_clk"]
    if not shut:
        raise InputError(f"no clock gate is open in fewer than {RARE:.0%} of cycles")
    gate_cost = statistics.median(shut)
    # A cell whose flops all change or are all gated takes the median of its clock's cells.
    quiet = collections.defaultdict(list)
    for flop in flops:
        clocked = 1.0 if not gate_above[flop] else open_share(gate_above[flop])
        if clocked > RARE and pin(flop, "D")[0] + pin(flop, netlist.output(flop))[0] == 0:
            quiet[netlist.master(flop), clock_of[flop]].append(watts(flop, 1) / clocked)
    pin_cost = {key: statistics.median(values) for key, values in quiet.items()}
    measured = sorted(pin_cost.items())
    for clock in CLOCKS:
        known = [value for (_, other), value in pin_cost.items() if other == clock]
        if not known:
            raise InputError(f"no flop on {clock} whose D and Q never change")
        for flop in flops:
            if clock_of[flop] == clock:
                pin_cost.setdefault((netlist.master(flop), clock), statistics.median(known))
    print("Costs of a clock sink (uW): " + ", ".join(
        [f"free-running register leaf {1e6 * register_sink['core_clk']:.3f} (apb_clk "
         f"{1e6 * register_sink['apb_clk']:.3f})", f"gate leaf {1e6 * gate_sink:.3f}",
         f"gated net and buffers while open {1e6 * gated_sink:.3f}", f"shut gate {1e6 * gate_cost:.3f} "
         f"(median of {len(shut)})"] +
        [f"clock pin of {master} on {clock} {1e6 * value:.3f}" for (master, clock), value in measured]))
    print()

    # FLOPS ON THE FREE-RUNNING CLOCK
    def change(flop):
        return pin(flop, netlist.output(flop))[0] / cycle_rate[clock_of[flop]]

    free = sorted(flop for flop in flops if not gate_above[flop])
    banks = collections.defaultdict(list)
    for flop in free:
        banks[("spare flops" if flop.startswith("spare_") else bank_of(flop)), clock_of[flop]].append(flop)
    rows = []
    rare = [0, 0.0]
    for (bank, clock), members in sorted(banks.items(), key=lambda item: -sum(watts(flop) for flop in item[1])):
        rates = [change(flop) for flop in members]
        clock_pins = sum(pin_cost[netlist.master(flop), clock] for flop in members)
        if max(rates) < RARE:
            rare[0] += len(members)
            rare[1] += sum(watts(flop) for flop in members)
        enables = sum(1 for flop in members if "$_DFFE_" in flop or "$_SDFFE_" in flop)
        rows.append((bank, clock, len(members), statistics.mean(rates), max(rates),
                     1e3 * sum(watts(flop) for flop in members), 1e3 * clock_pins, enables))
    free_mw = 1e3 * sum(watts(flop) for flop in free)
    table(f"FLOPS ON THE FREE-RUNNING CLOCKS: {len(free)} of {len(flops)}, {free_mw:.3f} mW (changes a cycle of the "
          f"mean and busiest bit; mW)", ["register", "clock", "bits", "mean", "busiest", "mW", "clock pins",
                                          "with enable"],
          rows, ["s", "s", "d", ".4f", ".4f", ".4f", ".4f", "d"])
    print(f"Flops whose every bit changes in fewer than {RARE:.0%} of cycles: {rare[0]}, {1e3 * rare[1]:.3f} mW")
    print()

    # COMBINATIONAL LOGIC
    rows = []
    for key in power_split.UNIT_COLUMNS:
        members = [component for component in part if part[component] == power_split.LOGIC and column[component] == key]
        if not members:
            continue
        rates = [sum(activity.get(f"{component.replace(chr(92), '')}.{pin_name}", (0.0, 0.0))[0]
                     for pin_name in ("Y", "CON", "SN")) / core_rate for component in members]
        rows.append((key, len(members), 1e3 * sum(watts(component, 1) for component in members),
                     1e3 * sum(watts(component, 2) for component in members),
                     1e3 * sum(watts(component) for component in members), statistics.mean(rates),
                     1e3 * sum(watts(component) for component, rate in zip(members, rates) if rate < RARE)))
    table("COMBINATIONAL LOGIC BY UNIT (output changes a cycle; mW)",
          ["unit", "cells", "internal", "switching", "total", "changes", f"under {RARE:.0%}"], rows,
          ["s", "d", ".3f", ".3f", ".3f", ".4f", ".3f"])

    # DATA INTO HELD REGISTERS
    # A gated flop keeps drawing power for each change on D while its gate is shut, which is the internal power
    # that its clock pin does not explain. The source of D, followed up through buffers and inverters, tells
    # whether the change comes from a port or from the block.
    held = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, collections.Counter()])
    for flop in flops:
        if not gate_above[flop]:
            continue
        entry = held[bank_of(flop)]
        share = open_share(gate_above[flop])
        entry[0] += 1
        entry[1] += share
        entry[2] += max(0.0, pin(flop, "D")[0] / cycle_rate[clock_of[flop]] - change(flop))
        entry[3] += watts(flop)
        entry[4] += max(0.0, watts(flop, 1) - share * pin_cost[netlist.master(flop), clock_of[flop]])
        net, _ = netlist.source(netlist.net_of[flop, "D"])
        driver = netlist.driver.get(net, ("PIN", "?"))
        entry[5]["port" if driver[0] == "PIN" else "register" if REGISTER.match(netlist.master(driver[0]))
                 else "logic"] += 1
    rows = []
    for bank, entry in sorted(held.items(), key=lambda item: -item[1][3]):
        sources = sorted(entry[5].items(), key=lambda item: (-item[1], item[0]))
        rows.append((bank, entry[0], entry[1] / entry[0], entry[2] / entry[0], 1e3 * entry[3], 1e3 * entry[4],
                     ", ".join(f"{source} {count}" for source, count in sources)))
    table("FLOPS BEHIND GATES (open: share of cycles; D changes a bit a cycle that are not loaded; mW, and the part "
          "that the clock pin does not draw)", ["register", "bits", "open", "D changes", "flops", "data", "D from"],
          rows, ["s", "d", ".4f", ".4f", ".4f", ".4f", "s"])

    # LAYOUT BUFFERS
    def source_of(component):
        net, _ = netlist.source(netlist.net_of[component, "A"])
        driver = netlist.driver.get(net)
        if driver is None:
            return "no driver"
        if driver[0] == "PIN":
            return "port " + BIT.sub("[*]", driver[1])
        if REGISTER.match(netlist.master(driver[0])) or netlist.master(driver[0]) in blocks:
            return bank_of(driver[0])
        return f"logic of {column.get(driver[0], 'none')}"

    by_source = collections.defaultdict(lambda: [0, 0.0])
    by_stage = collections.defaultdict(lambda: [0, 0.0])
    for component, part_name in part.items():
        if part_name != power_split.LAYOUT_BUFFERS:
            continue
        for store, key in ((by_source, source_of(component)), (by_stage, re.sub(r"_?\d+", "", component))):
            store[key][0] += 1
            store[key][1] += 1e3 * watts(component)
    table("LAYOUT BUFFERS BY NAME PREFIX (mW)", ["prefix", "cells", "mW"],
          [(key, *value) for key, value in sorted(by_stage.items(), key=lambda item: -item[1][1])], ["s", "d", ".4f"])
    ordered = sorted(by_source.items(), key=lambda item: -item[1][1])
    table("LAYOUT BUFFERS BY THE REGISTER, PORT OR UNIT THAT DRIVES THEM (the first 15; mW)", ["source", "cells", "mW"],
          [(key, *value) for key, value in ordered[:15]], ["s", "d", ".4f"])

    # LEAKAGE
    leakage = collections.defaultdict(lambda: [0, 0.0])
    for component in kind:
        match = THRESHOLD.search(components[component][0])
        entry = leakage[{"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else "macros"]
        entry[0] += 1
        entry[1] += 1e3 * watts(component, 3)
    logic_cells = sum(entry[0] for key, entry in leakage.items() if key != "macros")
    rows = [(key, leakage[key][0], leakage[key][0] / logic_cells if key != "macros" else None, leakage[key][1])
            for key in ("RVT", "LVT", "SLVT", "macros") if key in leakage]
    rows.append(("total", sum(row[1] for row in rows), None, sum(row[3] for row in rows)))
    if abs(rows[-1][3] - figures["leakage_power_mw"]) > 0.0005:
        raise InputError(f"leakage adds up to {rows[-1][3]:.4f} mW, the report gives "
                         f"{figures['leakage_power_mw']:.4f} mW")
    table("LEAKAGE BY THRESHOLD CLASS (mW)", ["class", "cells", "share", "leakage"], rows, ["s", "d", ".3f", ".4f"])
    if not estimating:
        print(f"power_banks: {name}, {len(flops)} flops, {len(free)} free-running, {len(sinks)} clock tree cells")
        return

    # ESTIMATES
    # On apb_clk a gate and a gated net cost as on core_clk at that clock's rate.
    def cost(groups):
        """Clock power in W of flops in groups of (members, open share, gated): their clock pins, the gates with
        their gated nets, and the free-running leaves that reach the flops and gates."""
        pins = gating = leaves = 0.0
        for members, share, gated in groups:
            scale = cycle_rate[clock_of[members[0]]] / core_rate
            for flop in members:
                pins += share * pin_cost[netlist.master(flop), clock_of[flop]]
                if gated:
                    gating += share * gated_sink * scale
                else:
                    leaves += register_sink[clock_of[flop]]
            if gated:
                gating += gate_cost * scale
                leaves += gate_sink * scale
        return pins, gating, leaves

    def high(flop):
        return pin(flop, "Q")[1] if netlist.output(flop) == "Q" else 1 - pin(flop, "QN")[1]

    def term_share(kind_name, pattern):
        matched = [flop for flop in flops if re.fullmatch(pattern + r"\$_\S+", flop.replace("\\", ""))]
        if not matched:
            raise InputError(f"no flop matches {pattern}")
        return sum(map(high if kind_name == "duty" else change, matched))

    def grouped(pattern, names, per):
        groups = collections.defaultdict(list)
        for item in names:
            match = re.match(pattern, item.replace("\\", ""))
            if match:
                key = match.groups()
                groups[key[:-1] + (int(key[-1]) // per,)].append(item)
        return groups

    flops_of = collections.defaultdict(list)
    for flop in flops:
        if gate_above[flop]:
            flops_of[gate_above[flop]].append(flop)

    def estimate(name_text, built, before, after, logic=0.0):
        now = cost(before)
        gated = cost(after)
        shares = [share for _, share, _ in after]
        return (name_text, built, sum(len(members) for members, _, _ in after), len(after),
                statistics.mean(shares), 1e3 * sum(now), 1e3 * sum(gated), 1e3 * (now[0] - gated[0]),
                1e3 * (now[1] - gated[1]), 1e3 * (now[2] - gated[2]), 1e3 * logic,
                1e3 * (sum(now) - sum(gated) + logic))

    estimates = []
    for fix in FIXES:
        groups = grouped(fix.get("flops") or fix["gates"], free if "flops" in fix else gates, fix["per"])
        if not groups:
            raise InputError(f"nothing matches the fix {fix['name']}")
        before = []
        after = []
        for key, items in sorted(groups.items()):
            if "flops" in fix:
                before.append((items, 1.0, False))
                members = items
            else:
                before += [(flops_of[gate], open_share(gate), True) for gate in items]
                members = [flop for gate in items for flop in flops_of[gate]]
            share = fix["reset"] * reset_share
            for term in fix["open"]:
                if term[0] == "changes":
                    share += sum(map(change, members))
                elif term[0] == "gates":
                    share += sum(map(open_share, items))
                else:
                    share += term_share(term[0], term[1].replace("{key}", str(key[0])))
            after.append((members, min(1.0, share), True))
        multiplexers = 0.0
        if fix.get("hold"):
            multiplexers = sum(max(0.0, watts(flop, 1) - share * pin_cost[netlist.master(flop), clock_of[flop]])
                               for members, share, _ in before for flop in members)
        estimates.append(estimate(fix["name"], "yes" if fix["built"] else "no", before, after,
                                  -multiplexers if multiplexers else 0.0))

    # Banks with one enable: each register of 8 bits or more (an array element counts as a register) whose bits
    # keep their value under some condition takes a gate, as synthesis infers it. Of the conditions of a bit the
    # one that leaves it open least is taken, and the gate opens as often as its busiest bit.
    def net_duty(net):
        driver = netlist.driver.get(net)
        if driver is None:
            raise InputError("a hold condition holds a net without a driver")
        return activity[driver[1]][1] if driver[0] == "PIN" else pin(*driver)[1]

    taken = {flop for fix in FIXES if "flops" in fix for flop in free if re.match(fix["flops"], flop.replace("\\", ""))}
    registers = collections.defaultdict(list)
    for flop in free:
        if flop not in taken and ("$_DFFE_" in flop or "$_SDFFE_" in flop):
            register = re.sub(r"\[\d+\]$", "", re.sub(r"\$_.*$", "", flop.replace("\\", "")))
            registers[register, clock_of[flop]].append(flop)
    selects = {}
    unresolved = collections.Counter()
    narrow = 0
    for (bank, clock), members in registers.items():
        if len(members) < GATE_BITS:
            narrow += len(members)
            continue
        shares = [min((sum(net_duty(net) if not value else 1 - net_duty(net) for net, value in condition)
                       for condition in hold_selects(netlist, cells, flop)), default=None) for flop in members]
        known = [share for share in shares if share is not None]
        if known:
            selects[bank, min(1.0, max(known)), clock] = members
        else:
            unresolved[bank] += len(members)
    inferred = []
    for (register, share, clock), members in sorted(selects.items()):
        members = sorted(members)
        for start in range(0, len(members), GATE_MAX_BITS):
            part_members = members[start:start + GATE_MAX_BITS]
            logic = 0.0
            for flop in part_members:
                driver = netlist.driver.get(netlist.net_of[flop, "D"])
                if driver and driver[0] != "PIN" and len(netlist.loads[netlist.net_of[flop, "D"]]) == 1:
                    logic += watts(driver[0])
            row = estimate(register, clock,
                           [(part_members, 1.0, False)], [(part_members, share, True)], logic)
            inferred.append(row)
    table(f"BANKS WITH ONE ENABLE OF {GATE_BITS} BITS OR MORE, A GATE EACH (open: share of cycles; mW)",
          ["registers", "clock", "bits", "gates", "open", "clock now", "gated", "flops", "gates", "leaves", "logic",
           "saved"], inferred, ["s", "s", "d", "d", ".4f", ".4f", ".4f", ".4f", ".4f", ".4f", ".4f", ".4f"])
    print(f"Bits with an enable in banks under {GATE_BITS} bits: {narrow}; no hold select found for: " +
          (", ".join(f"{bank} ({count})" for bank, count in sorted(unresolved.items(),
                                                                   key=lambda item: (-item[1], item[0])))
           or "none"))
    print()
    if not inferred:
        raise InputError("no bank with one enable was found")
    estimates.append(("banks with one enable, inferred gates", "yes", sum(row[2] for row in inferred),
                      len(inferred), statistics.mean(row[4] for row in inferred),
                      *[sum(row[index] for row in inferred) for index in range(5, 12)]))

    table("ESTIMATED SAVINGS OF CLOCK GATES (open: mean share of cycles a gate is open, at most; saved in the flops' "
          "clock pins, the gates and gated nets, the free-running leaves and the logic; mW)",
          ["fix", "built", "bits", "gates", "open", "clock now", "gated", "flops", "gates", "leaves", "logic",
           "saved"], estimates, ["s", "s", "d", "d", ".4f", ".4f", ".4f", ".4f", ".4f", ".4f", ".4f", ".4f"])
    built = sum(row[11] for row in estimates if row[1] == "yes")
    others = sum(row[11] for row in estimates if row[1] == "no" and row[11] > 0)
    print(f"Built fixes {built:.3f} mW; with the others that save, {built + others:.3f} mW")
    print()

    print(f"power_banks: {name}, {len(flops)} flops, {len(free)} free-running, {len(sinks)} clock tree cells, "
          f"built fixes {built:.3f} mW")


if __name__ == "__main__":
    sys.exit(main())
