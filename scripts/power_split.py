#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import picture  # noqa: E402

# PARTS
CLOCK_TREE = "clock tree"
REGISTERS = "registers"
LOGIC = "combinational logic"
LAYOUT_BUFFERS = "layout buffers"
HOLD_CELLS = "hold delay cells"
MACROS = "macros"
PARTS = [CLOCK_TREE, REGISTERS, LOGIC, LAYOUT_BUFFERS, HOLD_CELLS, MACROS]

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
DELAY_CELL = re.compile(r"^HB")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
UNIT_COLUMNS = [names[0].removeprefix("u_") for _, names, _ in picture.UNITS] + ["none"]


def read_instances(path):
    """Cell and internal, switching, leakage and total power in W of every instance of the power report, by the
    name without escapes."""
    power = {}
    with open(path) as lines:
        if next(lines, "").rstrip("\n").split("\t") != HEADER:
            raise ValueError(f"{path}: the first line is not the header {' '.join(HEADER)}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
            if fields[0] in power:
                raise ValueError(f"{path}:{number}: {fields[0]} is listed twice")
            try:
                power[fields[0]] = (fields[1], *[float(field) for field in fields[2:]])
            except ValueError:
                raise ValueError(f"{path}:{number}: a power field is not a number") from None
    if not power:
        raise ValueError(f"{path}: no instances")
    return power


def read_macro_figures(path):
    """The specification's power in mW of each macro, from the [power] table of the limits."""
    with open(path, "rb") as file:
        figures = tomllib.load(file).get("power", {}).get("macro_mw")
    if not figures:
        raise ValueError(f"{path}: no [power] macro_mw figures")
    return figures


def part_of(master, kind, on_clock):
    if kind == "macro":
        return MACROS
    if kind == "clock" or CLOCK_GATE.match(master) or (on_clock and not REGISTER.match(master)):
        return CLOCK_TREE
    if REGISTER.match(master):
        return REGISTERS
    if DELAY_CELL.match(master):
        return HOLD_CELLS
    if kind == "buffer":
        return LAYOUT_BUFFERS
    return LOGIC


def main():
    parser = argparse.ArgumentParser(description="Splits the sign-off power by part and by unit.")
    parser.add_argument("--instances", default="build/signoff/hxe/power/instances.tsv",
                        help="instance power of the sign-off run")
    parser.add_argument("--def", dest="def_file", default="build/flow/6_final.def", help="the final layout")
    parser.add_argument("--limits", default="signoff/hxe.limits.toml", help="the macros' power figures")
    arguments = parser.parse_args()

    try:
        power = read_instances(arguments.instances)
        macro_figures = read_macro_figures(arguments.limits)
        _, components, nets = picture.read_def(arguments.def_file)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power_split: cannot read the inputs: {error}")
        return 1

    # LAYOUT AGAINST THE REPORT
    # The power report writes names without the escapes that the DEF keeps.
    plain = {name.replace("\\", ""): name for name in components}
    if len(plain) != len(components):
        print("power_split: names of the layout collide once their escapes are removed")
        return 1
    missing = sorted(set(power) - set(plain))
    if missing:
        print(f"power_split: {len(missing)} instances of the power report are not in the layout, "
              f"first {missing[0]}")
        return 1
    blocks = {master for master, _, _, _ in components.values() if not STANDARD_CELL.search(master)}
    unknown = sorted(blocks - set(macro_figures))
    if unknown:
        print(f"power_split: no power figure for the macros {', '.join(unknown)}")
        return 1

    unreported = sorted(set(plain) - set(power))
    if unreported:
        print(f"power_split: {len(unreported)} cells of the layout have no power, first {unreported[0]}")
        return 1
    changed = sorted(name for name, escaped in plain.items() if power[name][0] != components[escaped][0])
    if changed:
        print(f"power_split: {len(changed)} instances have another cell in the layout, first {changed[0]}")
        return 1

    unit, kind = picture.assign_units(components, nets, blocks)
    on_clock = {component for pins, clock in nets if clock for component, _ in pins}

    # SPLIT
    table = collections.defaultdict(float)
    cells = collections.Counter()
    for name, cell_kind in kind.items():
        master = components[name][0]
        part = part_of(master, cell_kind, name in on_clock)
        column = UNIT_COLUMNS[unit[name]] if name in unit else "none"
        watts = power[name.replace("\\", "")][4]
        table[part, column] += 1e3 * watts + (macro_figures[master] if part == MACROS else 0.0)
        cells[part] += 1
    physical = 1e3 * sum(power[name][4] for name, escaped in plain.items() if escaped not in kind)
    if physical:
        print(f"power_split: fill, decap and tap cells draw {physical:.4f} mW")
        return 1

    # TABLE
    width = max(len(column) for column in UNIT_COLUMNS) + 1
    print(f"{'part (mW)':<20}" + "".join(f"{column:>{width}}" for column in UNIT_COLUMNS + ["total"])
          + f"{'cells':>8}")
    for part in PARTS:
        values = [table[part, column] for column in UNIT_COLUMNS]
        print(f"{part:<20}" + "".join(f"{value:>{width}.3f}" for value in values + [sum(values)])
              + f"{cells[part]:>8}")
    totals = [sum(table[part, column] for part in PARTS) for column in UNIT_COLUMNS]
    print(f"{'total':<20}" + "".join(f"{value:>{width}.3f}" for value in totals + [sum(totals)])
          + f"{sum(cells.values()):>8}")
    shared = [f"{column} = {' and '.join(names)}" for column, (_, names, _) in zip(UNIT_COLUMNS, picture.UNITS)
              if len(names) > 1]
    print(f"columns: {', '.join(shared)}, none = no unit found (clock buffers, port and scan-enable buffers)")
    figures = sum(macro_figures[components[name][0]] for name in kind if kind[name] == "macro")
    print(f"power_split: {len(power)} instances, {sum(cells.values())} cells without fill, decap and tap, "
          f"macros at the report's power plus the specification's {figures:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
