#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

from splice_routes import DefError, read_def, read_net_list

# Cut layers of the platform's layer map, V1 to V8
CUT_LAYERS = {f"V{index}": (number, 0) for index, number in enumerate((21, 25, 35, 45, 55, 65, 75, 85), start=1)}
# A via in a route follows a point and is not one of the route's keywords.
VIA_AFTER_POINT = re.compile(r"\) ([A-Za-z_]\w*)")
ROUTE_WORDS = {"RECT", "NEW", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE"}


def cut_counts(layout):
    """Cut shapes of each cut layer under the top cell, and of each via cell, by the via's DEF name."""
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, key in CUT_LAYERS.items():
            if (info.layer, info.datatype) == key:
                layers[name] = index
    top = layout.top_cell()
    totals = {}
    for name in CUT_LAYERS:
        count = 0
        if name in layers:
            shapes = top.begin_shapes_rec(layers[name])
            while not shapes.at_end():
                count += 1
                shapes.next()
        totals[name] = count
    per_via = {}
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_"):
            per_via[cell.name[4:]] = {name: cell.shapes(index).size() for name, index in layers.items()}
    return totals, per_via


def route_vias(entry):
    vias = []
    for line in entry:
        vias.extend(word for word in VIA_AFTER_POINT.findall(line) if word not in ROUTE_WORDS)
    return vias


def main():
    parser = argparse.ArgumentParser(description="Counts the cut shapes of an ECO's GDS on each cut layer against "
                                     "the stream that the ECO started from. The counts must differ by exactly "
                                     "the cuts of the changed nets' old and new vias.")
    parser.add_argument("--reference", required=True, help="GDS that the ECO started from")
    parser.add_argument("--layout", required=True, help="GDS of the ECO")
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    arguments = parser.parse_args()

    try:
        changed = read_net_list(arguments.nets)
        old_nets = dict(read_def(arguments.reference_def)[1]["NETS"][2])
        new_nets = dict(read_def(arguments.layout_def)[1]["NETS"][2])
        streams = []
        for path in (arguments.reference, arguments.layout):
            layout = db.Layout()
            layout.read(path)
            streams.append(cut_counts(layout))
    except (DefError, RuntimeError, OSError) as error:
        print(f"vias: cannot run, {error}")
        return 2
    (old_totals, per_via), (new_totals, _) = streams

    expected = {name: 0 for name in CUT_LAYERS}
    for nets, sign in ((old_nets, -1), (new_nets, 1)):
        for net in changed:
            for via in route_vias(nets.get(net, [])):
                if via not in per_via:
                    print(f"vias: cannot run, via {via} of net {net} has no cell in {arguments.reference}")
                    return 2
                for name, cuts in per_via[via].items():
                    expected[name] += sign * cuts

    faults = 0
    for name in CUT_LAYERS:
        change = new_totals[name] - old_totals[name]
        verdict = "" if change == expected[name] else f", expected {expected[name]:+d}"
        faults += bool(verdict)
        print(f"vias: {name} {new_totals[name]} cuts against {old_totals[name]}, {change:+d}{verdict}")
    if sum(old_totals.values()) == 0:
        print(f"vias: {arguments.reference} has no cut shapes")
        faults += 1
    print("GDS VIAS DIFFER" if faults else "GDS VIAS MATCH")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
