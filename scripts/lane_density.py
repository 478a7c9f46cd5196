#!/usr/bin/env python3
"""Cell density of a placed layout by lane and column, with each lane's cells by unit."""
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import picture  # noqa: E402

ROW_HEIGHT = 0.27
HALO_X = 1.08
HALO_Y = 0.81


def read_core(path):
    text = Path(path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    if not rows:
        raise ValueError(f"{path}: no rows")
    x0 = min(int(x) for x, _, _, _ in rows) / scale
    y0 = min(int(y) for _, y, _, _ in rows) / scale
    x1 = max(int(x) + int(count) * int(step) for x, _, count, step in rows) / scale
    y1 = max(int(y) for _, y, _, _ in rows) / scale + ROW_HEIGHT
    return x0, y0, x1, y1


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the placed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--columns", type=int, default=3, help="columns across each lane")
    arguments = parser.parse_args()

    sizes, blocks = picture.read_lef_sizes(arguments.lef)
    die, components, nets = picture.read_def(arguments.def_file)
    core = read_core(arguments.def_file)
    middle = (core[1] + core[3]) / 2
    unit, _ = picture.assign_units(components, nets, blocks)
    names = {index: label for index, (label, _, _) in enumerate(picture.UNITS)}

    # REGIONS
    step = (core[2] - core[0]) / arguments.columns
    regions = {}
    for lane, bottom, top in (("north", middle, core[3]), ("south", core[1], middle)):
        for column in range(arguments.columns):
            regions[(lane, column)] = (core[0] + column * step, bottom, core[0] + (column + 1) * step, top)

    # FREE AREA AND CELLS
    free = {key: (box[2] - box[0]) * (box[3] - box[1]) for key, box in regions.items()}
    cells = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    for name, (master, x, y, orientation) in components.items():
        if master not in sizes:
            raise ValueError(f"no LEF size for {master} of {name}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if master in blocks:
            halo = (box[0] - HALO_X, box[1] - HALO_Y, box[2] + HALO_X, box[3] + HALO_Y)
            for key, region in regions.items():
                free[key] -= overlap(halo, region)
            continue
        if picture.PHYSICAL_CELL.match(master):
            continue
        centre_x = x + width / 2
        centre_y = y + height / 2
        column = min(int((centre_x - core[0]) / step), arguments.columns - 1)
        lane = "north" if centre_y >= middle else "south"
        cells[(lane, column)] += width * height
        by_unit[lane][names.get(unit.get(name), "no unit")] += width * height

    # TABLES
    print(f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, lanes split at y {middle:.1f} um, "
          f"{arguments.columns} columns of {step:.1f} um")
    print("| lane | " + " | ".join(f"column {column + 1}" for column in range(arguments.columns)) + " | lane |")
    print("|---" * (arguments.columns + 2) + "|")
    for lane in ("north", "south"):
        row = []
        for column in range(arguments.columns):
            key = (lane, column)
            row.append(f"{100 * cells[key] / free[key]:.1f}% of {free[key]:.0f} um2")
        lane_cells = sum(cells[(lane, column)] for column in range(arguments.columns))
        lane_free = sum(free[(lane, column)] for column in range(arguments.columns))
        row.append(f"{100 * lane_cells / lane_free:.1f}%")
        print(f"| {lane} | " + " | ".join(row) + " |")
    print()
    print("| unit | north um2 | south um2 |")
    print("|---|---|---|")
    for label in sorted(set(by_unit["north"]) | set(by_unit["south"])):
        print(f"| {label} | {by_unit['north'][label]:.0f} | {by_unit['south'][label]:.0f} |")


if __name__ == "__main__":
    main()
