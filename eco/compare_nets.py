#!/usr/bin/env python3
import argparse
import sys

from splice_routes import DefError, connections, is_routed, read_def, read_net_list


def main():
    parser = argparse.ArgumentParser(description="Compares an ECO layout's nets with the layout it started from. "
                                     "Every special net, and every net that is not listed as changed, must be "
                                     "the same text in both, and every listed net must be routed.")
    parser.add_argument("--reference", required=True, help="DEF of the layout that the ECO started from")
    parser.add_argument("--layout", required=True, help="DEF of the ECO layout")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    arguments = parser.parse_args()

    try:
        changed = read_net_list(arguments.nets)
        _, reference = read_def(arguments.reference)
        _, layout = read_def(arguments.layout)
    except DefError as error:
        print(f"compare: cannot run, {error}")
        return 2

    faults = []
    for kind in ("SPECIALNETS", "NETS"):
        old = dict(reference[kind][2])
        new = dict(layout[kind][2])
        held = [name for name in old if kind == "SPECIALNETS" or name not in changed]
        same = 0
        for name in held:
            if name not in new:
                faults.append(f"{kind} {name} is missing")
            elif new[name] != old[name]:
                what = "pins" if connections(new[name]) != connections(old[name]) else "wiring"
                faults.append(f"{kind} {name} differs in its {what}")
            else:
                same += 1
        added = sorted(name for name in new if name not in old and (kind == "SPECIALNETS" or name not in changed))
        for name in added:
            faults.append(f"{kind} {name} is new and not listed")
        print(f"compare: {kind}, {same} of {len(held)} held entries the same")

    old_nets = dict(reference["NETS"][2])
    new_nets = dict(layout["NETS"][2])
    rerouted = new = 0
    for name in sorted(changed):
        if name in dict(layout["SPECIALNETS"][2]):
            faults.append(f"listed net {name} is a special net")
            continue
        if name not in new_nets:
            faults.append(f"listed net {name} is missing")
            continue
        entry = new_nets[name]
        if len(connections(entry)) > 1 and not is_routed(entry):
            faults.append(f"listed net {name} has no wires")
        if name not in old_nets:
            new += 1
        elif entry != old_nets[name]:
            rerouted += 1
    print(f"compare: {len(changed)} listed nets, {rerouted} of them changed from the reference, {new} new")

    for fault in faults[:50]:
        print(f"compare: {fault}")
    if len(faults) > 50:
        print(f"compare: and {len(faults) - 50} more")
    print("NETS DIFFER" if faults else "NETS HELD")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
