#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import picture  # noqa: E402
from check_handoff import layer_map  # noqa: E402

# LAYERS OF THE KIT'S STREAM MAP
DIE_AREA = "DIEAREA"
VIAS = [f"V{number}" for number in range(1, 9)]

# GRID
# The deck's windows are the die cut into squares of about 10 um. A window's GDS keeps whole the cells and wires
# that reach into it, so its vias are what show where it lies: about 0.6 um beyond its square on every side.
SQUARE = 10.0
OFFSET_MAX = 2.0  # um, vias' centre to the square's centre
SPAN_MAX = 2.0  # um, vias' extent beyond the square
WINDOWS_NOTE = re.compile(r"ran on (\d+) of the die's (\d+) windows")
MARKER = re.compile(r"^\S+( -?\d+(\.\d+)?){4}$")


class Unusable(Exception):
    pass


def place_window(path, die, columns, rows, layers):
    """Column and row of the square whose window the GDS holds."""
    layout = db.Layout()
    layout.read(str(path))
    if len(layout.top_cells()) != 1:
        raise Unusable(f"{path}: {len(layout.top_cells())} top cells")
    top = layout.top_cells()[0]

    outline = layout.find_layer(*layers[DIE_AREA])
    if outline is None or top.bbox_per_layer(outline).empty():
        raise Unusable(f"{path}: no die area on layer {layers[DIE_AREA][0]}")
    outline = top.bbox_per_layer(outline)
    scale = (die[2] - die[0]) / outline.width()
    if not math.isclose((die[3] - die[1]) / outline.height(), scale, rel_tol=1e-3):
        raise Unusable(f"{path}: the die area is not the DEF's in shape")

    vias = db.Box()
    for layer in VIAS:
        index = layout.find_layer(*layers[layer])
        if index is not None:
            vias += top.bbox_per_layer(index)
    if vias.empty():
        raise Unusable(f"{path}: no vias, so the window cannot be placed")
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    x = (vias.center().x - outline.left) * scale
    y = (vias.center().y - outline.bottom) * scale
    column = min(int(x // width), columns - 1)
    row = min(int(y // height), rows - 1)
    offset = math.hypot(x - (column + 0.5) * width, y - (row + 0.5) * height)
    if offset > OFFSET_MAX or vias.width() * scale > width + SPAN_MAX or vias.height() * scale > height + SPAN_MAX:
        raise Unusable(f"{path}: vias over {vias.width() * scale:.2f} by {vias.height() * scale:.2f} um "
                       f"centred {offset:.2f} um from square ({column}, {row}), so the window cannot be placed")
    return column, row


def read_run(folder, die, columns, rows, layers):
    """Squares drawn by one run, its judged and stock markers, and the drc check's status."""
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Unusable(f"{folder}: no report.json")
    try:
        report = json.loads(report_path.read_text())
        check = report["checks"]["drc"]
        figures = report["figures"]
        judged = int(figures["drc_violations"])
        stock = int(figures["drc_stock_markers"])
    except (ValueError, KeyError, TypeError) as error:
        raise Unusable(f"{report_path}: no drc check or figure ({error})") from None
    if check.get("status") != "pass":
        raise Unusable(f"{report_path}: the drc check is {check.get('status')}, not pass")
    note = next((match for match in map(WINDOWS_NOTE.search, check.get("notes", [])) if match), None)
    if not note:
        raise Unusable(f"{report_path}: no note of the windows drawn")
    if int(note.group(2)) != columns * rows:
        raise Unusable(f"{report_path}: {note.group(2)} windows on the die, not {columns} x {rows}")

    markers = folder / "drc" / "violations.txt"
    if not markers.is_file():
        raise Unusable(f"{folder}: no drc/violations.txt")
    lines = markers.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if not MARKER.match(line):
            raise Unusable(f"{markers}:{number}: unparsed line {line[:60]!r}")
    if len(lines) != judged + stock:
        raise Unusable(f"{markers}: {len(lines)} markers, the report counts {judged} + {stock}")

    windows = sorted((folder / "drc").glob("window*.gds"))
    if not windows:
        raise Unusable(f"{folder}: no window*.gds under drc/")
    if len(windows) != int(note.group(1)):
        raise Unusable(f"{folder}: {len(windows)} windows, the report notes {note.group(1)}")
    squares = set()
    for window in windows:
        if not window.with_suffix(".lyrdb").is_file():
            raise Unusable(f"{window}: no marker database beside it, so the deck did not finish there")
        square = place_window(window, die, columns, rows, layers)
        if square in squares:
            raise Unusable(f"{window}: a second window on square {square}")
        squares.add(square)
    return squares, judged, stock


def macro_squares(die, components, sizes, blocks, columns, rows):
    """Squares more than half under a macro."""
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    boxes = []
    for name, (master, x, y, orientation) in components.items():
        if master in blocks:
            if orientation not in ("N", "S", "FN", "FS"):
                raise Unusable(f"{name}: orientation {orientation} is not read")
            x, y = x - die[0], y - die[1]
            boxes.append((x, y, x + sizes[master][0], y + sizes[master][1]))
    covered = set()
    for column in range(columns):
        for row in range(rows):
            left, bottom = column * width, row * height
            area = sum(max(0.0, min(box[2], left + width) - max(box[0], left))
                       * max(0.0, min(box[3], bottom + height) - max(box[1], bottom)) for box in boxes)
            if area > width * height / 2:
                covered.add((column, row))
    return covered


def net_boxes(path, names, missing_allowed=False):
    """Boxes in um of the routed segments and vias of the named nets, by net; with missing_allowed, a net that
    the layout lacks is left out."""
    text = Path(path).read_text()
    scale = float(picture.statement("UNITS", r" DISTANCE MICRONS (\d+)", text, path).group(1))
    section = picture.statement("NETS", r" \d+ ;(.*?)^END NETS", text, path).group(1)
    point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
    found = {}
    for entry in section.split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match or match.group(1) not in names:
            continue
        boxes = []
        for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            part = part.split(" + ")[0]
            last = [None, None]
            coordinates = []
            for x, y in point.findall(part.split(" RECT ")[0]):
                last = [last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale]
                if None in last:
                    raise Unusable(f"{path}: net {match.group(1)} has a wire point without coordinates")
                coordinates.append(tuple(last))
            for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:] or coordinates):
                boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if not boxes:
            raise Unusable(f"{path}: net {match.group(1)} has no routed wire")
        found[match.group(1)] = boxes
    missing = sorted(set(names) - set(found))
    if missing and not missing_allowed:
        raise Unusable(f"{path}: no net {', '.join(missing[:5])} in its NETS section")
    return found


def net_squares(path, names, die, columns, rows):
    """Squares that the routed wires and vias of the named nets reach, by net."""
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    found = {}
    for name, boxes in net_boxes(path, names).items():
        squares = set()
        for x1, y1, x2, y2 in boxes:
            for column in range(int((x1 - die[0]) // width), int((x2 - die[0]) // width) + 1):
                for row in range(int((y1 - die[1]) // height), int((y2 - die[1]) // height) + 1):
                    squares.add((min(column, columns - 1), min(row, rows - 1)))
        found[name] = squares
    return found


def main():
    parser = argparse.ArgumentParser(description="Counts the squares of the die that drc runs have drawn.")
    parser.add_argument("runs", nargs="+", type=Path, help="output folders of drc runs, in order")
    parser.add_argument("--def", dest="def_file", default="build/flow/6_final.def", help="the final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--lyt", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "KLayout", "asap7.lyt"),
                        help="the kit's KLayout technology, for its layer map")
    parser.add_argument("--nets", type=Path, help="nets, one a line, whose wires must lie in drawn squares")
    arguments = parser.parse_args()

    try:
        die, components, _ = picture.read_def(arguments.def_file)
        sizes, blocks = picture.read_lef_sizes(arguments.lef)
        layers = layer_map(arguments.lyt)
        missing = [name for name in [DIE_AREA] + VIAS if name not in layers]
        if missing:
            raise Unusable(f"{arguments.lyt}: no layer {', '.join(missing)} in its layer map")
        columns = round((die[2] - die[0]) / SQUARE)
        rows = round((die[3] - die[1]) / SQUARE)
        under_macros = macro_squares(die, components, sizes, blocks, columns, rows)

        # RUNS
        drawn = set()
        print(f"{'run':<24}{'windows':>8}{'new':>6}{'so far':>8}{'judged':>8}{'stock':>8}  drc")
        for folder in arguments.runs:
            squares, judged, stock = read_run(folder, die, columns, rows, layers)
            new = squares - drawn
            drawn |= squares
            print(f"{folder.name:<24}{len(squares):>8}{len(new):>6}{len(drawn):>8}{judged:>8}{stock:>8}  pass")
        wanted = {}
        if arguments.nets:
            names = [line.strip() for line in arguments.nets.read_text().splitlines() if line.strip()]
            if not names:
                raise Unusable(f"{arguments.nets}: no net named")
            wanted = net_squares(arguments.def_file, names, die, columns, rows)
    except (OSError, ValueError, KeyError, Unusable) as error:
        print(f"DRC COVERAGE CANNOT RUN: {error}")
        return 2

    # MAP
    print("\nnorth row first: # drawn, . not drawn, M drawn and m not drawn, both mostly under a macro")
    for row in reversed(range(rows)):
        marks = ["#M"[(column, row) in under_macros] if (column, row) in drawn else ".m"[(column, row) in under_macros]
                 for column in range(columns)]
        print(f"{row:>3} {''.join(marks)}")
    total = columns * rows
    open_squares = total - len(under_macros)
    open_drawn = len(drawn - under_macros)
    print(f"\nsquares of {(die[2] - die[0]) / columns:.2f} x {(die[3] - die[1]) / rows:.2f} um: "
          f"{len(drawn)} of {total} drawn ({100 * len(drawn) / total:.0f}%), "
          f"{open_drawn} of the {open_squares} not mostly under a macro ({100 * open_drawn / open_squares:.0f}%)")

    # SQUARES OF THE NAMED NETS
    if wanted:
        squares = set().union(*wanted.values())
        undrawn = sorted(squares - drawn)
        print(f"\nthe wires of {len(wanted)} named nets lie in {len(squares)} squares "
              f"(column, row): {' '.join(f'{c},{r}' for c, r in sorted(squares))}")
        for square in undrawn:
            nets = sorted(name for name, held in wanted.items() if square in held)
            print(f"square {square[0]},{square[1]} is drawn by no run; it holds {', '.join(nets[:6])}")
        if undrawn:
            print(f"DRC COVERAGE FAIL: {len(undrawn)} of the {len(squares)} squares of the named nets not drawn")
            return 1
        print(f"DRC COVERAGE PASS: every square of the named nets is drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
