#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SECTION_START = re.compile(r"^(NETS|SPECIALNETS|VIAS) (\d+) ;$")
ENTRY_START = re.compile(r"^\s*- (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
ROUTE_LAYER = re.compile(r"(?:ROUTED|NEW) M(\d+)")
TECH_VIA = re.compile(r"\) VIA(\d)(\d)\b")


class DefError(Exception):
    pass


def read_def(path):
    """The DEF's lines, and for each of NETS, SPECIALNETS and VIAS its first and last line and its entries
    (name, lines) in file order."""
    try:
        lines = Path(path).read_text().splitlines(keepends=True)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    sections = {}
    index = 0
    while index < len(lines):
        match = SECTION_START.match(lines[index].rstrip("\n"))
        if not match:
            index += 1
            continue
        kind, count = match.group(1), int(match.group(2))
        first = index
        entries = []
        index += 1
        while index < len(lines) and lines[index].rstrip("\n") != f"END {kind}":
            start = ENTRY_START.match(lines[index])
            if start:
                entries.append((start.group(1), [lines[index]]))
            elif entries:
                entries[-1][1].append(lines[index])
            elif lines[index].strip():
                raise DefError(f"{path}:{index + 1}: text ahead of the first entry of {kind}")
            index += 1
        if index == len(lines):
            raise DefError(f"{path}: {kind} has no END {kind}")
        if len(entries) != count:
            raise DefError(f"{path}: {kind} declares {count} entries and holds {len(entries)}")
        for name, entry in entries:
            if not entry[-1].rstrip().endswith(";"):
                raise DefError(f"{path}: entry {name} of {kind} does not end with ';'")
        if kind in sections:
            raise DefError(f"{path}: two {kind} sections")
        sections[kind] = (first, index, entries)
        index += 1
    for kind in ("NETS", "SPECIALNETS"):
        if kind not in sections:
            raise DefError(f"{path}: no {kind} section")
    return lines, sections


def connections(entry):
    """The pins that a net entry joins, as a sorted list of (instance or PIN, pin name)."""
    text = "".join(entry)
    header = text.split(" + ", 1)[0]
    return sorted(CONNECTION.findall(header.rstrip(" ;\n")))


def is_routed(entry):
    return any(" ROUTED " in line or line.lstrip().startswith("+ ROUTED") for line in entry)


def top_layer(entry):
    """Number of the highest metal layer that a net entry's wiring uses, vias included."""
    text = "".join(entry)
    layers = [int(number) for number in ROUTE_LAYER.findall(text)]
    layers += [int(upper) for _, upper in TECH_VIA.findall(text)]
    return max(layers, default=0)


def read_net_list(path):
    try:
        names = Path(path).read_text().split()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    if not names:
        raise DefError(f"{path}: no net listed")
    return set(names)


def main():
    parser = argparse.ArgumentParser(description="Puts the changed nets' wiring from the scratch session's DEF "
                                     "into the edited DEF, and leaves every other line of the edited DEF as it is.")
    parser.add_argument("--edit", required=True, help="edited DEF, the changed nets without wires")
    parser.add_argument("--routed", required=True, help="scratch DEF, the changed nets routed and all others special")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--top-layer", required=True, type=int, help="highest metal layer for signals, as a number")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        changed = read_net_list(arguments.nets)
        edit_lines, edit_sections = read_def(arguments.edit)
        routed_lines, routed_sections = read_def(arguments.routed)
    except DefError as error:
        print(f"splice: cannot run, {error}")
        return 2

    # The router must have used only vias that the edited DEF defines.
    faults = []
    edit_vias = edit_sections.get("VIAS", (0, 0, []))[2]
    routed_vias = routed_sections.get("VIAS", (0, 0, []))[2]
    if edit_vias != routed_vias:
        faults.append("the scratch DEF's VIAS differ from the edited DEF's")

    first, last, edit_nets = edit_sections["NETS"]
    routed_nets = dict(routed_sections["NETS"][2])
    names = [name for name, _ in edit_nets]
    missing = sorted(changed - set(names))
    if missing:
        faults.append(f"{len(missing)} listed nets are not in the edited DEF: {' '.join(missing[:10])}")
    # The scratch DEF names the held nets in NETS too, by their pins alone.
    absent = sorted(changed - set(routed_nets))
    if absent:
        faults.append(f"{len(absent)} listed nets are not in the scratch DEF: {' '.join(absent[:10])}")
    wired = sorted(name for name, entry in routed_nets.items() if name not in changed and is_routed(entry))
    if wired:
        faults.append(f"{len(wired)} nets that are not listed have wires in the scratch DEF: {' '.join(wired[:10])}")

    spliced = []
    routed_count = 0
    for name, entry in edit_nets:
        if name not in changed or name not in routed_nets:
            spliced.extend(entry)
            continue
        new_entry = routed_nets[name]
        if is_routed(entry):
            faults.append(f"listed net {name} already has wires in the edited DEF")
        if connections(entry) != connections(new_entry):
            faults.append(f"listed net {name} joins other pins in the scratch DEF")
        if len(connections(new_entry)) > 1 and not is_routed(new_entry):
            faults.append(f"listed net {name} has no wires in the scratch DEF")
        if top_layer(new_entry) > arguments.top_layer:
            faults.append(f"listed net {name} has wiring on M{top_layer(new_entry)}")
        if is_routed(new_entry):
            routed_count += 1
        spliced.extend(new_entry)

    if faults:
        for fault in faults:
            print(f"splice: {fault}")
        print("SPLICE FAILED")
        return 1

    arguments.out.write_text("".join(edit_lines[:first + 1] + spliced + edit_lines[last:]))
    print(f"splice: {routed_count} of {len(changed)} listed nets routed, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
