#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_coverage import Unusable, net_boxes  # noqa: E402


class Abstract:
    """A block's LEF macro: its header lines, its pins by name and its obstruction rectangles by layer."""

    def __init__(self, path):
        text = Path(path).read_text()
        macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
        if len(macros) != 1:
            raise Unusable(f"{path}: {len(macros)} macros, not one")
        self.name, body = macros[0]
        self.pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S))
        obstruction = re.findall(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
        if len(obstruction) != 1:
            raise Unusable(f"{path}: {len(obstruction)} OBS sections, not one")
        self.header = re.sub(r"^  (PIN (\S+)\n.*?^  END \2|OBS\n.*?^  END)\n", "", body, flags=re.M | re.S)
        self.obstructions = {}
        layer = None
        for number, line in enumerate(obstruction[0].splitlines(), 1):
            fields = line.split()
            if fields[:1] == ["LAYER"] and len(fields) == 3:
                layer = fields[1]
                self.obstructions.setdefault(layer, set())
            elif fields[:1] == ["RECT"] and len(fields) == 6 and layer:
                self.obstructions[layer].add(tuple(float(value) for value in fields[1:5]))
            else:
                raise Unusable(f"{path}: OBS line {number} not read: {line.strip()[:60]!r}")


def pin_findings(new, old):
    findings = []
    if new.name != old.name:
        findings.append(f"macro {new.name}, the reference has {old.name}")
    if new.header != old.header:
        findings.append("the macro's header (class, origin, size, site or symmetry) differs")
    for pin in sorted(set(new.pins) | set(old.pins)):
        if pin not in new.pins or pin not in old.pins:
            findings.append(f"pin {pin} is only in {'the reference' if pin in old.pins else 'the abstract'}")
        elif new.pins[pin] != old.pins[pin]:
            findings.append(f"pin {pin} differs in direction, use or shapes")
    return findings


def compare_pins(new, old):
    findings = pin_findings(new, old)
    print(f"abstract: {len(new.pins)} pins, the same as the reference's: {len(new.pins) == len(old.pins)}; "
          f"header and pins compared, obstructions left out as the layout's own")
    for finding in findings[:40]:
        print(finding)
    if findings:
        print(f"ABSTRACT COMPARISON FAIL: {len(findings)} findings")
        return 1
    print("ABSTRACT COMPARISON PASS")
    return 0


# PIN ORDER
# For a layout of another outline: the same pins with the same direction and use, each on the reference's edge,
# and in the reference's order along every edge (north to south on the west and east edges, west to east on
# the north and south ones). Supply pins are the layout's own.
def pin_edges(abstract):
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", abstract.header, re.M)
    if not size:
        raise Unusable(f"macro {abstract.name} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    edges = {"west": [], "east": [], "north": [], "south": []}
    kinds = {}
    for name, body in abstract.pins.items():
        if re.search(r"^    USE (POWER|GROUND) ;", body, re.M):
            continue
        rectangle = re.search(r"RECT +(\S+) (\S+) (\S+) (\S+) ;", body)
        if not rectangle:
            raise Unusable(f"pin {name} has no shape")
        x0, y0, x1, y1 = (float(value) for value in rectangle.groups())
        if x0 <= 0.001:
            edges["west"].append((-(y0 + y1), name))
        elif x1 >= width - 0.001:
            edges["east"].append((-(y0 + y1), name))
        elif y1 >= height - 0.001:
            edges["north"].append((x0 + x1, name))
        elif y0 <= 0.001:
            edges["south"].append((x0 + x1, name))
        else:
            raise Unusable(f"pin {name} lies on no edge")
        kinds[name] = re.findall(r"^    (DIRECTION|USE) (\S+) ;", body, re.M)
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}, kinds


def compare_pin_order(new, old):
    new_edges, new_kinds = pin_edges(new)
    old_edges, old_kinds = pin_edges(old)
    findings = []
    if new.name != old.name:
        findings.append(f"macro {new.name}, the reference has {old.name}")
    for pin in sorted(set(new_kinds) | set(old_kinds)):
        if pin not in new_kinds or pin not in old_kinds:
            findings.append(f"pin {pin} is only in {'the reference' if pin in old_kinds else 'the abstract'}")
        elif new_kinds[pin] != old_kinds[pin]:
            findings.append(f"pin {pin} differs in direction or use")
    for edge in ("west", "north", "east", "south"):
        if new_edges[edge] == old_edges[edge]:
            continue
        for place, (pin, reference) in enumerate(zip(new_edges[edge], old_edges[edge])):
            if pin != reference:
                findings.append(f"{edge} edge: pin {pin} at place {place}, the reference has {reference}")
                break
        else:
            findings.append(f"{edge} edge: {len(new_edges[edge])} pins, the reference has {len(old_edges[edge])}")
    counts = ", ".join(f"{edge} {len(new_edges[edge])}" for edge in ("west", "north", "east", "south"))
    print(f"abstract: signal pins by edge {counts}; names, directions, edges and order compared, places and "
          f"obstructions left out as the layout's own")
    for finding in findings[:40]:
        print(finding)
    if findings:
        print(f"ABSTRACT COMPARISON FAIL: {len(findings)} findings")
        return 1
    print("ABSTRACT COMPARISON PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Holds a block's abstract to an earlier one: the same macro header "
                                     "and pins, and obstructions that differ only where the named nets are routed.")
    parser.add_argument("lef", help="the abstract to check")
    parser.add_argument("--reference", required=True, help="the earlier abstract")
    parser.add_argument("--def", dest="def_file", help="the layout of the abstract to check")
    parser.add_argument("--reference-def", help="the layout of the earlier abstract")
    parser.add_argument("--nets", type=Path, help="the changed nets, one a line")
    parser.add_argument("--margin", type=float, default=2.0, help="um around each changed wire's box")
    parser.add_argument("--pins-only", action="store_true",
                        help="compare the header and pins alone, for a layout whose obstructions are its own")
    parser.add_argument("--pin-order", action="store_true",
                        help="compare the pins' names, edges and order alone, for a layout of another outline")
    arguments = parser.parse_args()

    try:
        new = Abstract(arguments.lef)
        old = Abstract(arguments.reference)
        if arguments.pins_only:
            return compare_pins(new, old)
        if arguments.pin_order:
            return compare_pin_order(new, old)
        if not (arguments.def_file and arguments.reference_def and arguments.nets):
            raise Unusable("comparing obstructions needs --def, --reference-def and --nets")
        names = [line.strip() for line in arguments.nets.read_text().splitlines() if line.strip()]
        if not names:
            raise Unusable(f"{arguments.nets}: no net named")
        # The changed nets' wires in both layouts: the new wiring, and the old wiring of the nets that existed.
        wires = list(net_boxes(arguments.def_file, names).values())
        wires += list(net_boxes(arguments.reference_def, names, missing_allowed=True).values())
        boxes = [(x0 - arguments.margin, y0 - arguments.margin, x1 + arguments.margin, y1 + arguments.margin)
                 for held in wires for x0, y0, x1, y1 in held]
    except (OSError, ValueError, Unusable) as error:
        print(f"ABSTRACT COMPARISON CANNOT RUN: {error}")
        return 2

    findings = pin_findings(new, old)
    if set(new.obstructions) != set(old.obstructions):
        findings.append(f"obstruction layers {sorted(new.obstructions)}, the reference has {sorted(old.obstructions)}")

    # OBSTRUCTIONS
    # The abstract merges each layer's metal into rectangles, so a changed wire can change how its neighbours
    # are cut. Each layer is compared as a region: what only one of the two covers must lie in a box around
    # a changed net's old or new wires. The abstract also closes narrow gaps between shapes, which moved
    # obstruction edges up to 1.3 um from the load-complete ECO's wires, hence the default margin of 2 um.
    nanometres = 1000
    allowed = db.Region([db.Box(*(round(value * nanometres) for value in box)) for box in boxes])
    changed = 0
    for layer in sorted(set(new.obstructions) & set(old.obstructions)):
        regions = [db.Region([db.Box(*(round(value * nanometres) for value in rectangle)) for rectangle in shapes])
                   for shapes in (new.obstructions[layer], old.obstructions[layer])]
        difference = regions[0] ^ regions[1]
        changed += difference.area()
        outside = difference - allowed
        for polygon in outside.each_merged():
            box = polygon.bbox()
            findings.append(f"{layer} obstructions differ at ({box.left / nanometres:.3f}, {box.bottom / nanometres:.3f}) "
                            f"to ({box.right / nanometres:.3f}, {box.top / nanometres:.3f}), away from every changed net")
    held = sum(len(shapes & old.obstructions.get(layer, set())) for layer, shapes in new.obstructions.items())

    print(f"abstract: {len(new.pins)} pins, the same as the reference's: {len(new.pins) == len(old.pins)}; "
          f"{held} obstruction rectangles the same, {changed / nanometres ** 2:.2f} um2 of obstruction differs, "
          f"all of it allowed only within {arguments.margin} um of {len(names)} changed nets' wires")
    for finding in findings[:40]:
        print(finding)
    if findings:
        print(f"ABSTRACT COMPARISON FAIL: {len(findings)} findings")
        return 1
    print("ABSTRACT COMPARISON PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
