#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

CORNERS = ("FF", "SS")
INTERFACES = ("sp_", "dem_", "tx_", "rx_", "ld_", "apb_", "scan_")
SESSION_HEADER = "corner\tkind\tslack_ps\tendpoint\tstartpoint"
REFERENCE_HEADER = "corner\tclock\tpin\tearly_ps\tlate_ps"
# Lines of sign-off's timing table that are read, with their field counts, and those passed over. Any other
# line stops the comparison.
SIGNOFF_READ = {"slack": 7, "reference": 4, "sink": 4}
SIGNOFF_PASSED = {"sdc", "call", "cell", "cell_arc", "macro_pin", "port", "register", "width", "loaded", "worst",
                  "clock", "nearest"}
# A stand-in session must give sign-off's slack on every endpoint that sign-off lists, to within this (ps).
STAND_IN_TOLERANCE = 0.01


class InputError(Exception):
    pass


def is_port(name):
    return "/" not in name


def interface(port):
    return next((prefix for prefix in INTERFACES if port.startswith(prefix)), "other")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not finite")
    return value


def read_signoff(folder, corner):
    path = folder / corner / "sta.tsv"
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    hold = {}
    endpoints = set()
    references = {}
    sinks = {}
    ended = False
    for index, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{index}"
        if ended:
            raise InputError(f"{where}: a line after the end line")
        fields = line.split("\t")
        kind = fields[0]
        if line == "end":
            ended = True
        elif kind in SIGNOFF_PASSED:
            continue
        elif kind not in SIGNOFF_READ:
            raise InputError(f"{where}: unread line '{line[:80]}'")
        elif len(fields) != SIGNOFF_READ[kind]:
            raise InputError(f"{where}: {kind} line with {len(fields)} fields, not {SIGNOFF_READ[kind]}")
        elif kind == "reference":
            references[fields[1]] = (fields[2], number(fields[3], where) * 1000.0)
        elif kind == "sink":
            sinks[fields[2]] = number(fields[3], where) * 1000.0
        elif fields[1] == "min":
            if fields[2] not in ("hold", "output hold"):
                raise InputError(f"{where}: min check '{fields[2]}' is neither hold nor output hold")
            if fields[5] in endpoints:
                raise InputError(f"{where}: endpoint {fields[5]} listed twice")
            endpoints.add(fields[5])
            hold[(fields[5], fields[6])] = number(fields[4], where) * 1000.0
        elif fields[1] != "max":
            raise InputError(f"{where}: slack line of '{fields[1]}', neither min nor max")
    if not ended:
        raise InputError(f"{path}: no end line, so the table is cut short")
    if not hold:
        raise InputError(f"{path}: no hold slack")
    if not references:
        raise InputError(f"{path}: no reference pin")
    return hold, references, sinks


def read_table(path, header):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != header:
        raise InputError(f"{path}: first line is not the header '{header}'")
    if len(lines) == 1:
        raise InputError(f"{path}: no rows")
    return [(f"{path}:{index}", line, line.split("\t")) for index, line in enumerate(lines[1:], 2)]


def read_session(path):
    paths = []
    for where, line, fields in read_table(path, SESSION_HEADER):
        if len(fields) != 5 or fields[0] not in CORNERS or fields[1] not in ("endpoint", "input", "output"):
            raise InputError(f"{where}: unread line '{line[:80]}'")
        corner, kind, slack, endpoint, startpoint = fields
        if kind == "input" and not is_port(startpoint) or kind == "output" and not is_port(endpoint):
            raise InputError(f"{where}: {kind} path from {startpoint} to {endpoint} has no port")
        paths.append((corner, number(slack, where), endpoint, startpoint))
    references = []
    for where, line, fields in read_table(path.with_name(path.stem + "_reference.tsv"), REFERENCE_HEADER):
        if len(fields) != 5 or fields[0] not in CORNERS:
            raise InputError(f"{where}: unread line '{line[:80]}'")
        references.append((fields[0], fields[1], fields[2], number(fields[3], where), number(fields[4], where)))
    return paths, references


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low, high = math.floor(position), math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def distribution(values):
    return [len(values), min(values)] + [percentile(values, share) for share in (0.01, 0.05, 0.5, 0.95, 0.99)] + \
        [max(values)]


def port_of(key):
    endpoint, startpoint = key
    return startpoint if is_port(startpoint) else endpoint


def groups(keys):
    yield "all port paths", keys
    yield "in", [key for key in keys if is_port(key[1])]
    yield "out", [key for key in keys if is_port(key[0])]
    for prefix in INTERFACES + ("other",):
        yield (f"``{prefix}*``" if prefix != "other" else "other"), [key for key in keys if interface(port_of(key)) == prefix]


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        cells = [f"{value:+.2f}" if isinstance(value, float) else str(value) for value in row]
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Pairs each timing session's hold slack of every port path "
                                                 "with sign-off's and tabulates the differences.")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's timing folder of one mode")
    parser.add_argument("--session", required=True, nargs="+", action="append", metavar="NAME TSV",
                        help="a session's name and its path tables, one for both corners or one a corner")
    parser.add_argument("--stand-in", help="a session that stands in for sign-off on paths that sign-off does "
                                           "not list, once it agrees with sign-off on every listed endpoint")
    parser.add_argument("--tables", required=True, type=Path, help="tables of the differences, reStructuredText")
    parser.add_argument("--pairs", required=True, type=Path, help="every pair and every unpaired path, TSV")
    parser.add_argument("--worst", type=int, default=10, help="worst port paths named for each session")
    arguments = parser.parse_args()

    # INPUTS
    try:
        signoff = {corner: read_signoff(arguments.signoff, corner) for corner in CORNERS}
        sessions = {}
        references = []
        for entry in arguments.session:
            name, files = entry[0], entry[1:]
            if not files or name in sessions:
                raise InputError(f"--session {' '.join(entry)}: a new name and at least one table")
            sessions[name] = {corner: {} for corner in CORNERS}
            for file in files:
                paths, session_references = read_session(Path(file))
                for corner, slack, endpoint, startpoint in paths:
                    known = sessions[name][corner].get((endpoint, startpoint))
                    if known is not None and abs(known - slack) > 0.002:
                        raise InputError(f"{file}: {startpoint} to {endpoint} at {corner} has two slacks, "
                                         f"{known:.3f} and {slack:.3f} ps")
                    sessions[name][corner][(endpoint, startpoint)] = slack
                references.extend((name,) + row for row in session_references)
            for corner in CORNERS:
                if not sessions[name][corner]:
                    raise InputError(f"session {name} has no path at {corner}")
        if arguments.stand_in and arguments.stand_in not in sessions:
            raise InputError(f"--stand-in {arguments.stand_in} is not a session")
    except InputError as error:
        print(f"PORT HOLD COMPARISON CANNOT RUN: {error}")
        return 2

    # PAIRS WITH SIGN-OFF
    # Sign-off names one startpoint an endpoint, so a session's port path to an endpoint that sign-off lists
    # under another startpoint has no pair.
    paired = {}
    unpaired = {}
    registers_apart = {}
    for name, by_corner in sessions.items():
        for corner in CORNERS:
            listed = signoff[corner][0]
            slacks = by_corner[corner]
            paired[name, corner] = {key: (listed[key], slacks[key]) for key in listed if key in slacks}
            named = {endpoint: startpoint for endpoint, startpoint in listed}
            unpaired[name, corner] = [(key, "sign-off only", listed[key], None) for key in listed
                                      if key not in slacks and (is_port(key[0]) or is_port(key[1]))]
            unpaired[name, corner] += [(key, f"sign-off names {named[key[0]]}" if key[0] in named else
                                        "endpoint not in sign-off", None, slacks[key]) for key in sorted(slacks)
                                       if key not in listed and (is_port(key[0]) or is_port(key[1]))]
            worst = {}
            for (endpoint, startpoint), slack in slacks.items():
                if endpoint not in worst or slack < worst[endpoint][1]:
                    worst[endpoint] = (startpoint, slack)
            registers_apart[name, corner] = [(key, listed[key], worst.get(key[0])) for key in listed
                                             if key not in slacks and not (is_port(key[0]) or is_port(key[1]))]
            if not any(is_port(end) or is_port(start) for end, start in paired[name, corner]):
                print(f"PORT HOLD COMPARISON FAIL: session {name} has no port path paired at {corner}")
                return 1
            if all(is_port(end) or is_port(start) for end, start in paired[name, corner]):
                print(f"PORT HOLD COMPARISON FAIL: session {name} has no register endpoint paired at {corner}")
                return 1

    # STAND-IN
    stand_in = {}
    if arguments.stand_in:
        for corner in CORNERS:
            listed = signoff[corner][0]
            missing = [key for key in listed if key not in paired[arguments.stand_in, corner]]
            apart = [(key, value) for key, value in paired[arguments.stand_in, corner].items()
                     if abs(value[0] - value[1]) > STAND_IN_TOLERANCE]
            if missing or apart:
                example = missing[0] if missing else apart[0]
                print(f"PORT HOLD COMPARISON FAIL: stand-in {arguments.stand_in} at {corner} misses {len(missing)} "
                      f"endpoints and differs on {len(apart)} from sign-off, first {example}")
                return 1
            stand_in[corner] = sessions[arguments.stand_in][corner]

    # TABLES
    out = []
    header = ["Session, corner", "Paths", "Count", "Min", "1%", "5%", "Median", "95%", "99%", "Max"]
    rows = []
    for (name, corner), pairs in paired.items():
        ports = [key for key in pairs if is_port(key[0]) or is_port(key[1])]
        for label, keys in groups(ports):
            if keys:
                rows.append([f"{name}, {corner}", label] + distribution([pairs[key][0] - pairs[key][1] for key in keys]))
        registers = [key for key in pairs if not (is_port(key[0]) or is_port(key[1]))]
        rows.append([f"{name}, {corner}", "register to register"] +
                    distribution([pairs[key][0] - pairs[key][1] for key in registers]))
    out.append(rst_table("Sign-off minus session, hold slack of paths that both list (ps)", header, rows))

    if stand_in:
        rows = []
        for (name, corner), entries in unpaired.items():
            keys = [key for key, note, listed, slack in entries if slack is not None]
            if name == arguments.stand_in or not keys:
                continue
            lost = [key for key in keys if key not in stand_in[corner]]
            if lost:
                print(f"PORT HOLD COMPARISON FAIL: stand-in has no slack for {len(lost)} paths of {name} at "
                      f"{corner}, first {lost[0]}")
                return 1
            for label, group in groups(keys):
                if group:
                    rows.append([f"{name}, {corner}", label] + distribution(
                        [stand_in[corner][key] - sessions[name][corner][key] for key in group]))
        out.append(rst_table(f"Stand-in ({arguments.stand_in}) minus session, port paths that sign-off does not "
                             "list (ps)", header, rows))

    header = ["Session, corner", "Startpoint", "Endpoint", "Sign-off", "Session", "Difference"]
    rows = []
    for (name, corner), pairs in paired.items():
        ports = [(key, value) for key, value in pairs.items() if is_port(key[0]) or is_port(key[1])]
        for (endpoint, startpoint), (listed, slack) in sorted(ports, key=lambda row: row[1][0] - row[1][1])[
                :arguments.worst]:
            rows.append([f"{name}, {corner}", f"``{startpoint}``", f"``{endpoint}``", listed, slack, listed - slack])
    out.append(rst_table("Port paths that sign-off reads worst against each session (ps)", header, rows))

    if stand_in:
        header = ["Session, corner", "Startpoint", "Endpoint", "Stand-in", "Session", "Difference"]
        rows = []
        for (name, corner), entries in unpaired.items():
            if name == arguments.stand_in:
                continue
            keys = [key for key, note, listed, slack in entries if slack is not None]
            worst = sorted(keys, key=lambda key: stand_in[corner][key] - sessions[name][corner][key])
            for endpoint, startpoint in worst[:arguments.worst]:
                other, slack = stand_in[corner][endpoint, startpoint], sessions[name][corner][endpoint, startpoint]
                rows.append([f"{name}, {corner}", f"``{startpoint}``", f"``{endpoint}``", other, slack, other - slack])
        out.append(rst_table("Port paths that sign-off does not list, worst against the stand-in (ps)", header,
                             rows))

    header = ["Session, corner", "Startpoint", "Endpoint", "Sign-off", "Session", "Difference"]
    rows = []
    for (name, corner), pairs in paired.items():
        registers = [(key, value) for key, value in pairs.items() if not (is_port(key[0]) or is_port(key[1]))]
        for (endpoint, startpoint), (listed, slack) in sorted(registers, key=lambda row: row[1][0] - row[1][1])[:3]:
            rows.append([f"{name}, {corner}", f"``{startpoint}``", f"``{endpoint}``", listed, slack, listed - slack])
    out.append(rst_table("Register-to-register endpoints that sign-off reads worst against each session (ps)",
                         header, rows))

    header = ["Session, corner", "Clock", "Session's pin", "Early, late arrival", "Sign-off's pin",
              "Sign-off's arrival at its pin and the session's"]
    rows = []
    for name, corner, clock, pin, early, late in references:
        signoff_pin, arrival = signoff[corner][1][clock]
        other = signoff[corner][2].get(pin)
        rows.append([f"{name}, {corner}", clock, f"``{pin}``", f"{early:.2f}, {late:.2f}", f"``{signoff_pin}``",
                     f"{arrival:.2f}, " + (f"{other:.2f}" if other is not None else "not a sink")])
    out.append(rst_table("Reference pins of the port budgets (ps)", header, rows))

    header = ["Session, corner", "Port paths only sign-off lists", "Port paths only the session lists",
              "Least session slack of these (ps)", "Register endpoints where the startpoints differ",
              "Least sign-off slack of these (ps)"]
    rows = []
    for (name, corner), entries in unpaired.items():
        slacks = [slack for key, note, listed, slack in entries if slack is not None]
        apart = [listed for key, listed, other in registers_apart[name, corner]]
        rows.append([f"{name}, {corner}", len(entries) - len(slacks), len(slacks),
                     f"{min(slacks):.2f}" if slacks else "none", len(apart), f"{min(apart):.2f}" if apart else "none"])
    out.append(rst_table("Paths without a pair", header, rows))
    arguments.tables.write_text("\n".join(out))

    with arguments.pairs.open("w") as handle:
        handle.write("session\tcorner\tstate\tendpoint\tstartpoint\tsignoff_ps\tsession_ps\tstand_in_ps\n")
        for (name, corner), pairs in paired.items():
            for (endpoint, startpoint), (listed, slack) in pairs.items():
                state = "port pair" if is_port(endpoint) or is_port(startpoint) else "register pair"
                handle.write(f"{name}\t{corner}\t{state}\t{endpoint}\t{startpoint}\t{listed:.3f}\t{slack:.3f}\t\n")
        for (name, corner), entries in unpaired.items():
            for (endpoint, startpoint), note, listed, slack in entries:
                other = stand_in.get(corner, {}).get((endpoint, startpoint))
                handle.write(f"{name}\t{corner}\tunpaired, {note}\t{endpoint}\t{startpoint}\t"
                             f"{'' if listed is None else f'{listed:.3f}'}\t{'' if slack is None else f'{slack:.3f}'}\t"
                             f"{'' if other is None else f'{other:.3f}'}\n")
        for (name, corner), entries in registers_apart.items():
            for (endpoint, startpoint), listed, other in entries:
                note = f"session names {other[0]} at {other[1]:.3f} ps" if other else "endpoint not in the session"
                handle.write(f"{name}\t{corner}\tunpaired register endpoint, {note}\t{endpoint}\t{startpoint}\t"
                             f"{listed:.3f}\t\t\n")

    for (name, corner), pairs in paired.items():
        ports = [listed - slack for key, (listed, slack) in pairs.items() if is_port(key[0]) or is_port(key[1])]
        registers = [listed - slack for key, (listed, slack) in pairs.items()
                     if not (is_port(key[0]) or is_port(key[1]))]
        print(f"{name} {corner}: {len(ports)} port pairs, sign-off minus session {min(ports):+.2f} to "
              f"{max(ports):+.2f} ps; {len(registers)} register pairs, {min(registers):+.2f} to "
              f"{max(registers):+.2f} ps; {len(unpaired[name, corner])} port paths and "
              f"{len(registers_apart[name, corner])} register endpoints unpaired")
    print(f"tables in {arguments.tables}, pairs in {arguments.pairs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
