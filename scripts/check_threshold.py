#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The specification allows at most 28% of the cells in the super-low threshold voltage flavour.
SLVT_LIMIT_PCT = 28.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^\S+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def masters_from_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} entries, {len(masters)} read")
    return masters


def masters_from_verilog(text):
    return re.findall(r"^\s*(\S+_ASAP7_75t_(?:R|L|SL)|fake\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description="Counts cells by threshold voltage and holds the SLVT share.")
    parser.add_argument("design", help="a DEF or a Verilog netlist")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share, in percent")
    arguments = parser.parse_args()
    try:
        text = Path(arguments.design).read_text()
        if re.search(r"^DESIGN\s", text, re.M):
            masters = masters_from_def(text)
        else:
            masters = masters_from_verilog(text)
    except (OSError, ValueError) as error:
        print(f"THRESHOLD CHECK CANNOT RUN: {arguments.design}: {error}")
        return 2

    counts = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    others = 0
    for master in masters:
        match = CELL.match(master)
        if not match:
            others += 1
        elif PHYSICAL_ONLY.match(master):
            physical += 1
        else:
            counts[FLAVOURS[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"THRESHOLD CHECK CANNOT RUN: {arguments.design}: no standard cells")
        return 2

    share = 100.0 * counts["SLVT"] / total
    print(f"cells: {total} standard cells ({physical} tap, filler and decap cells and {others} macros left out)")
    for name, count in counts.items():
        print(f"{name}: {count} cells, {100.0 * count / total:.1f}%")
    print(f"SLVT share {share:.1f}% ({counts['SLVT']} of {total}), limit {arguments.limit:.0f}%")
    if share > arguments.limit:
        print(f"THRESHOLD CHECK FAIL: SLVT share {share:.1f}% over {arguments.limit:.0f}%")
        return 1
    print("THRESHOLD CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
