#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import deque
from pathlib import Path

# The specification allows at most 28% of the cells in the super-low threshold voltage flavour.
SLVT_LIMIT_PCT = 28.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^\S+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
CELL_LEFS = [f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in FLAVOURS]


def cells_from_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    cells = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(cells) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} entries, {len(cells)} read")
    return [(name.replace("\\", ""), master) for name, master in cells]


def nets_from_def(text):
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError("no NETS section, which the table by unit needs")
    nets = []
    for match in re.finditer(r"^\s*-\s+\S+([^+;]*)", section.group(2), re.M):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(1))
        nets.append([(cell.replace("\\", ""), pin.replace("\\", "")) for cell, pin in pins])
    if len(nets) != int(section.group(1)):
        raise ValueError(f"NETS declares {section.group(1)} entries, {len(nets)} read")
    return nets


def cells_from_verilog(text):
    cells = re.findall(r"^\s*(\S+_ASAP7_75t_(?:R|L|SL)|fake\w+)\s+(\S+)\s*\(", text, re.M)
    return [(name.lstrip("\\"), master) for master, name in cells]


def outputs_from_lef(path, outputs):
    master = pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) < 2:
            continue
        if words[0] == "MACRO":
            master = words[1]
            outputs[master] = set()
        elif words[0] == "PIN" and master:
            pin = words[1]
        elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and pin:
            outputs[master].add(pin)
        elif words[0] == "END" and words[1] == pin:
            pin = None
        elif words[0] == "END" and words[1] == master:
            master = None


def output_pins(masters, platform):
    outputs = {}
    for name in CELL_LEFS:
        outputs_from_lef(platform / name, outputs)
    for master in sorted(masters - outputs.keys()):
        path = platform / "lef" / f"{master}.lef"
        if path.is_file():
            outputs_from_lef(path, outputs)
        if master not in outputs:
            raise ValueError(f"no LEF for master {master} (looked in {platform / 'lef'})")
    return outputs


def unit_of(name):
    multiplier = re.match(r"^u_premul\.g_cmul\[(\d+)\]\.", name)
    if multiplier:
        return f"u_premul multiplier {multiplier.group(1)}"
    return name.split(".")[0] if "." in name else "top"


def units_by_connection(cells, nets, outputs):
    masters = dict(cells)
    units = {}
    seeds = []
    # Spare and clock tree cells keep their own groups, and the walk stops at them.
    for name, master in cells:
        if PHYSICAL_ONLY.match(master):
            continue
        if name.startswith("spare_"):
            units[name] = "spare cells"
        elif SEQUENTIAL.match(master) or not CELL.match(master):
            units[name] = unit_of(name)
            seeds.append(name)
        elif "clk" in name:
            units[name] = "clock tree"

    # drivers of each cell's inputs
    drivers_of = {}
    port_drivers = []
    for pins in nets:
        drivers = []
        loads = []
        to_port = False
        for cell, pin in pins:
            if cell == "PIN":
                to_port = True
            elif cell not in masters:
                raise ValueError(f"a net names cell {cell}, which COMPONENTS does not place")
            elif pin in outputs[masters[cell]]:
                drivers.append(cell)
            else:
                loads.append(cell)
        for cell in loads:
            drivers_of.setdefault(cell, []).extend(drivers)
        if to_port:
            port_drivers.extend(drivers)

    # Walk back from registers and macros, then from output ports. A cell as near to two units takes the unit
    # of the one that comes first in COMPONENTS.
    def walk(queue):
        queue = deque(queue)
        while queue:
            cell = queue.popleft()
            for driver in drivers_of.get(cell, ()):
                if driver not in units:
                    units[driver] = units[cell]
                    queue.append(driver)

    walk(seeds)
    fresh = [cell for cell in port_drivers if cell not in units]
    for cell in fresh:
        units[cell] = "ports"
    walk(fresh)
    return units


def main():
    parser = argparse.ArgumentParser(description="Counts cells by threshold voltage and holds the SLVT share.")
    parser.add_argument("design", help="a DEF or a Verilog netlist")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share, in percent")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")),
                        help="platform folder whose lef/ holds the cell and macro LEFs")
    arguments = parser.parse_args()
    try:
        text = Path(arguments.design).read_text()
        if re.search(r"^DESIGN\s", text, re.M):
            cells = cells_from_def(text)
            nets = nets_from_def(text)
            outputs = output_pins({master for name, master in cells}, arguments.platform)
            cell_units = units_by_connection(cells, nets, outputs)
        else:
            cells = cells_from_verilog(text)
            cell_units = None
    except (OSError, ValueError) as error:
        print(f"THRESHOLD CHECK CANNOT RUN: {arguments.design}: {error}")
        return 2

    counts = {name: 0 for name in FLAVOURS.values()}
    units = {}
    physical = 0
    others = 0
    for name, master in cells:
        match = CELL.match(master)
        if not match:
            others += 1
        elif PHYSICAL_ONLY.match(master):
            physical += 1
        else:
            flavour = FLAVOURS[match.group(1)]
            counts[flavour] += 1
            if cell_units is not None:
                unit = cell_units.get(name, "no unit reached")
                units.setdefault(unit, dict.fromkeys(FLAVOURS.values(), 0))[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"THRESHOLD CHECK CANNOT RUN: {arguments.design}: no standard cells")
        return 2

    share = 100.0 * counts["SLVT"] / total
    print(f"cells: {total} standard cells ({physical} tap, filler and decap cells and {others} macros left out)")
    for name, count in counts.items():
        print(f"{name}: {count} cells, {100.0 * count / total:.1f}%")
    print()
    if cell_units is None:
        print("The table by unit is given for a DEF only, since it follows the NETS section.")
    else:
        print("unit                        cells  of all %   LVT %   RVT %  SLVT %  of all SLVT %")
        for unit in sorted(units, key=lambda unit: (-sum(units[unit].values()), unit)):
            flavours = units[unit]
            size = sum(flavours.values())
            print(f"{unit:26s} {size:6d} {100.0 * size / total:9.1f}"
                  + "".join(f" {100.0 * flavours[flavour] / size:7.1f}" for flavour in FLAVOURS.values())
                  + f" {100.0 * flavours['SLVT'] / max(counts['SLVT'], 1):14.1f}")
    print()
    print(f"SLVT share {share:.1f}% ({counts['SLVT']} of {total}), limit {arguments.limit:.0f}%")
    if share > arguments.limit:
        print(f"THRESHOLD CHECK FAIL: SLVT share {share:.1f}% over {arguments.limit:.0f}%")
        return 1
    print("THRESHOLD CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
