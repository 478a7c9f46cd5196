#!/usr/bin/env python3
import argparse
import collections
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import picture  # noqa: E402

CORNERS = ["SS", "TT", "FF"]
REGISTER_KINDS = {"flop", "spare"}
KIND_NAMES = {"flop": "flop", "spare": "spare flop", "gate": "clock gate", "macro": "macro clock pin"}
NET_COLUMNS = ["net", "parent", "level", "gate", "driver", "cell", "x_um", "y_um", "fanout", "buffers", "gates",
               "registers", "macros", "input_ps", "output_ps", "earliest_load_ps", "latest_load_ps", "slew_ps",
               "capacitance_ff", "wire_um", "over_macro_um", "layers"]
SINK_COLUMNS = ["pin", "kind", "unit", "x_um", "y_um", "level", "net", "gate", "leaf_driver", "leaf_input_ps",
                "arrival_ps", "early_ps", "late_ps"]
NUMBERS = {"level", "fanout", "buffers", "gates", "registers", "macros", "input_ps", "output_ps",
           "earliest_load_ps", "latest_load_ps", "slew_ps", "capacitance_ff", "wire_um", "over_macro_um",
           "x_um", "y_um", "leaf_input_ps", "arrival_ps", "early_ps", "late_ps"}
HISTOGRAM_BIN_PS = 5
DIE_COLUMNS = 8
DIE_ROWS = 4
EXTREMES = 20


def read_table(path, columns):
    """Rows of a tab-separated file of the tree session, by their first column, numbers converted."""
    rows = {}
    with open(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != columns:
            raise ValueError(f"{path}: the header is not {' '.join(columns)}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, not {len(columns)}")
            row = dict(zip(columns, fields))
            for key in NUMBERS & set(columns):
                if row[key] != "-":
                    try:
                        row[key] = float(row[key])
                    except ValueError:
                        raise ValueError(f"{path}:{number}: {key} {row[key]!r} is not a number") from None
            if row[columns[0]] in rows:
                raise ValueError(f"{path}:{number}: {row[columns[0]]} is listed twice")
            rows[row[columns[0]]] = row
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def read_signoff(path, clock):
    """Arrival in ps of every sink of the clock in sign-off's timing listing of one corner."""
    arrivals = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "sink" or fields[1] != clock:
                continue
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: a sink line with {len(fields)} fields, not 4")
            try:
                arrivals[fields[2]] = float(fields[3]) * 1000
            except ValueError:
                raise ValueError(f"{path}:{number}: arrival {fields[3]!r} is not a number") from None
    if not arrivals:
        raise ValueError(f"{path}: no sink of {clock}")
    return arrivals


def read_rebuilt(path):
    arrivals = {}
    with open(path) as lines:
        if next(lines, "").rstrip("\n") != "pin\tarrival_ps":
            raise ValueError(f"{path}: the header is not pin arrival_ps")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: {len(fields)} fields, not 2")
            arrivals[fields[0]] = float(fields[1])
    return arrivals


def table(headers, rows):
    """An RST simple table."""
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(header)), *(len(row[index]) for row in cells)) for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header).ljust(width) for header, width in zip(headers, widths)), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)) for row in cells]
    return "\n".join(lines + [rule, ""])


def spread(values):
    """Earliest, mean, latest and their difference, as printed."""
    return [f"{value:.1f}" for value in (min(values), statistics.mean(values), max(values), max(values) - min(values))]


def quartiles(values):
    ordered = sorted(values)
    count = len(ordered)
    return [f"{ordered[0]:.1f}", f"{ordered[count // 4]:.1f}", f"{ordered[count // 2]:.1f}",
            f"{ordered[3 * count // 4]:.1f}", f"{ordered[-1]:.1f}"]


def unit_name(unit):
    for name, prefixes, _ in picture.UNITS:
        if unit in prefixes:
            return name
    return "spare cells" if unit == "spare" else unit


def region(x, y, width, height):
    side = "west" if x < width / 3 else "east" if x > 2 * width / 3 else "centre"
    return ("north-" if y > height / 2 else "south-") + side


def path_from_root(nets, net):
    chain = []
    while net != "-":
        chain.append(nets[net])
        net = nets[net]["parent"]
    return chain[::-1]


def main():
    parser = argparse.ArgumentParser(description="Clock sink arrivals and the tree behind them")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the design, with timing/MODE/CORNER")
    parser.add_argument("--tree", required=True, help="folder of the clock tree session's tables")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="", help="name of the sign-off run, for the report's heading")
    args = parser.parse_args()

    tree = Path(args.tree)
    nets = read_table(tree / "tree_nets_built.tsv", NET_COLUMNS)
    sinks = read_table(tree / "sinks_built.tsv", SINK_COLUMNS)
    nets_before = read_table(tree / "tree_nets_unsized.tsv", NET_COLUMNS)
    sinks_before = read_table(tree / "sinks_unsized.tsv", SINK_COLUMNS)
    placed_before = read_rebuilt(tree / "rebuilt_sinks.tsv")
    signoff = {corner: read_signoff(Path(args.signoff) / "timing" / args.mode / corner / "sta.tsv", args.clock)
               for corner in CORNERS}
    registers = {pin: sink for pin, sink in sinks.items() if sink["kind"] in REGISTER_KINDS}
    for corner, arrivals in signoff.items():
        if set(arrivals) != set(registers):
            missing = sorted(set(registers) ^ set(arrivals))
            raise ValueError(f"sign-off at {corner} and the tree differ in {len(missing)} sinks, first {missing[0]}")
    if set(sinks) != set(sinks_before) or set(sinks) != set(placed_before):
        raise ValueError("the tree before sizing has other sinks than the tree as built")
    for sink in sinks.values():
        if sink["net"] not in nets:
            raise ValueError(f"{sink['pin']} hangs on {sink['net']}, which is not a net of the tree")
    # The sinks' extent stands in for the core in the tile map and the place names.
    width = max(sink["x_um"] for sink in sinks.values())
    height = max(sink["y_um"] for sink in sinks.values())
    report = []

    # SIGN-OFF'S ARRIVALS
    report.append(f"{args.clock} sinks in {args.run or args.signoff}, mode {args.mode}\n")
    rows = []
    for corner in CORNERS:
        arrivals = signoff[corner]
        earliest = min(arrivals, key=arrivals.get)
        latest = max(arrivals, key=arrivals.get)
        ordered = sorted(arrivals.values())
        inner = ordered[len(ordered) * 99 // 100] - ordered[len(ordered) // 100]
        rows.append([corner, len(arrivals), *spread(ordered), f"{inner:.1f}", f"{statistics.pstdev(ordered):.1f}",
                     earliest, latest])
    report.append(table(["corner", "sinks", "earliest ps", "mean ps", "latest ps", "skew ps", "1% to 99% ps",
                         "deviation ps", "earliest sink", "latest sink"], rows))
    differences = [sinks[pin]["arrival_ps"] - signoff["SS"][pin] for pin in registers]
    report.append(f"Tree session against sign-off at SS: {min(differences):+.2f} to {max(differences):+.2f} ps "
                  f"over {len(differences)} sinks.\n")

    # HISTOGRAM
    for corner in CORNERS:
        values = list(signoff[corner].values())
        start = HISTOGRAM_BIN_PS * int(min(values) // HISTOGRAM_BIN_PS)
        counts = collections.Counter(int((value - start) // HISTOGRAM_BIN_PS) for value in values)
        largest = max(counts.values())
        rows = []
        for index in range(max(counts) + 1):
            low = start + index * HISTOGRAM_BIN_PS
            rows.append([f"{low}-{low + HISTOGRAM_BIN_PS}", counts[index], "#" * round(40 * counts[index] / largest)])
        report.append(f"Sink arrivals at {corner}, {HISTOGRAM_BIN_PS} ps bins\n")
        report.append(table(["ps", "sinks", ""], rows))

    # EXTREMES
    def stages(pin):
        return path_from_root(nets, sinks[pin]["net"])

    ordered = sorted(registers, key=signoff["SS"].get)
    for label, pins in [("Earliest", ordered[:EXTREMES]), ("Latest", ordered[-EXTREMES:][::-1])]:
        rows = []
        for pin in pins:
            sink = sinks[pin]
            chain = stages(pin)
            small = sum(1 for net in chain if net["cell"].startswith("BUFx4"))
            gate = sink["gate"].removesuffix(".u_icg") if sink["gate"] != "-" else "-"
            rows.append([pin.removesuffix("/CLK"), unit_name(sink["unit"]), f"{sink['x_um']:.0f}, {sink['y_um']:.0f}",
                         region(sink["x_um"], sink["y_um"], width, height), KIND_NAMES[sink["kind"]], gate,
                         len(chain) - 1, small, *(f"{signoff[corner][pin]:.1f}" for corner in CORNERS),
                         f"{sinks_before[pin]['arrival_ps']:.1f}"])
        report.append(f"{label} {EXTREMES} sinks at SS (sign-off), with the tree session's arrival before sizing\n")
        report.append(table(["sink", "unit", "x, y um", "place", "kind", "clock gate", "cells", "BUFx4",
                             "SS ps", "TT ps", "FF ps", "unsized SS ps"], rows))

    # PATHS FROM THE ROOT
    for label, pin in [("earliest", ordered[0]), ("latest", ordered[-1])]:
        chain = stages(pin)
        rows = []
        for index, net in enumerate(chain):
            following = chain[index + 1]["input_ps"] if index + 1 < len(chain) else sinks[pin]["arrival_ps"]
            before = nets_before[net["net"]]
            before_following = (nets_before[chain[index + 1]["net"]]["input_ps"] if index + 1 < len(chain)
                                else sinks_before[pin]["arrival_ps"])
            rows.append([int(net["level"]), net["driver"], net["cell"].removesuffix("_ASAP7_75t_L"),
                         int(net["fanout"]), f"{net['wire_um']:.1f}", net["layers"].replace(",", " "),
                         f"{net['over_macro_um']:.1f}", f"{net['capacitance_ff']:.1f}",
                         f"{net['output_ps'] - net['input_ps']:.1f}", f"{following - net['output_ps']:.1f}",
                         f"{following:.1f}",
                         f"{before_following - before['input_ps']:.1f}"])
        report.append(f"Path to the {label} sink, {pin}, at SS: cell and wire delay of each stage, and the stage's "
                      "delay before sizing\n")
        report.append(table(["level", "driver", "cell", "fanout", "wire um", "layers um", "over macro um",
                             "load fF", "cell ps", "wire ps", "arrival ps", "unsized ps"], rows))

    # WIRE OVER MACROS
    # Macros block M1 to M4, so tree nets cross them on M5 to M7.
    groups = collections.defaultdict(list)
    for pin in registers:
        over = sum(net["over_macro_um"] for net in stages(pin))
        groups[50 * int(over // 50)].append(signoff["SS"][pin])
    rows = [[f"{low}-{low + 50}", len(groups[low]), *spread(groups[low])] for low in sorted(groups)]
    crossing = [net for net in nets.values() if net["over_macro_um"] > 0]
    report.append(f"Registers by the tree wire over macros on their path, at SS (sign-off); {len(crossing)} of "
                  f"{len(nets)} tree nets cross a macro, with {sum(net['over_macro_um'] for net in crossing):.0f} of "
                  f"{sum(net['wire_um'] for net in nets.values()):.0f} um of wire\n")
    report.append(table(["over macros um", "registers", "earliest ps", "mean ps", "latest ps", "spread ps"], rows))

    # KINDS
    def gate_depth(sink):
        if sink["gate"] == "-":
            return None
        depth = 0
        net = nets[sink["net"]]
        while net["driver"] != sink["gate"]:
            net = nets[net["parent"]]
            depth += 1
        return depth

    groups = collections.defaultdict(list)
    for pin, sink in sinks.items():
        if sink["kind"] == "flop":
            depth = gate_depth(sink)
            key = ("flop, no clock gate" if depth is None
                   else f"flop, clock gate and {depth} buffer{'' if depth == 1 else 's'}")
        else:
            key = KIND_NAMES[sink["kind"]]
        groups[key].append(pin)
    rows = []
    mean = statistics.mean(sinks[pin]["arrival_ps"] for pin in registers)
    mean_before = statistics.mean(sinks_before[pin]["arrival_ps"] for pin in registers)
    for key in sorted(groups):
        values = [sinks[pin]["arrival_ps"] for pin in groups[key]]
        before = [sinks_before[pin]["arrival_ps"] for pin in groups[key]]
        rows.append([key, len(values), *spread(values), f"{statistics.mean(values) - mean:+.1f}",
                     f"{statistics.mean(before) - mean_before:+.1f}"])
    report.append("Sinks by kind at SS (tree session), offsets from the registers' mean, as built and before sizing\n")
    report.append(table(["kind", "pins", "earliest ps", "mean ps", "latest ps", "spread ps", "offset ps",
                         "unsized offset ps"], rows))

    # UNITS
    by_unit = collections.defaultdict(list)
    for pin in registers:
        by_unit[unit_name(sinks[pin]["unit"])].append(pin)
    rows = []
    for unit in sorted(by_unit, key=lambda name: statistics.mean(signoff["SS"][pin] for pin in by_unit[name])):
        values = [signoff["SS"][pin] for pin in by_unit[unit]]
        before = [sinks_before[pin]["arrival_ps"] for pin in by_unit[unit]]
        rows.append([unit, len(values), *spread(values), f"{statistics.mean(before):.1f}"])
    report.append("Registers by unit at SS (sign-off), with the mean before sizing\n")
    report.append(table(["unit", "sinks", "earliest ps", "mean ps", "latest ps", "spread ps", "unsized mean ps"],
                        rows))

    # DIE
    tiles = collections.defaultdict(list)
    for pin in registers:
        column = min(DIE_COLUMNS - 1, int(sinks[pin]["x_um"] / width * DIE_COLUMNS))
        row = min(DIE_ROWS - 1, int(sinks[pin]["y_um"] / height * DIE_ROWS))
        tiles[(column, row)].append(signoff["SS"][pin])
    rows = []
    for row in reversed(range(DIE_ROWS)):
        cells = []
        for column in range(DIE_COLUMNS):
            values = tiles.get((column, row))
            cells.append(f"{statistics.mean(values):.0f} ({len(values)})" if values else "-")
        rows.append([f"{row * height / DIE_ROWS:.0f}-{(row + 1) * height / DIE_ROWS:.0f}", *cells])
    report.append("Mean register arrival at SS (sign-off) and register count by tile, north at the top\n")
    columns = [f"{column * width / DIE_COLUMNS:.0f}-{(column + 1) * width / DIE_COLUMNS:.0f}"
               for column in range(DIE_COLUMNS)]
    report.append(table(["y um \\ x um"] + columns, rows))

    # LEAVES
    # As the tree builder counts them, a leaf buffer drives registers or clock gates; a clock gate that
    # drives registers makes a leaf of its own.
    rows = []
    for label, leaves in [
            ("buffer", [net for net in nets.values() if net["cell"].startswith("BUF") and net["macros"] == 0
                        and net["registers"] + net["gates"] > 0]),
            ("clock gate", [net for net in nets.values() if net["cell"].startswith("ICG") and net["registers"] > 0])]:
        if not leaves:
            raise ValueError(f"no leaf net is driven by a {label}")
        for figure, values in [
                ("registers and gates", [net["registers"] + net["gates"] for net in leaves]),
                ("wire um", [net["wire_um"] for net in leaves]),
                ("load fF", [net["capacitance_ff"] for net in leaves]),
                ("slew at the loads ps", [net["slew_ps"] for net in leaves]),
                ("stage delay ps", [net["latest_load_ps"] - net["input_ps"] for net in leaves]),
                ("spread within the net ps", [net["latest_load_ps"] - net["earliest_load_ps"] for net in leaves])]:
            rows.append([f"{label} ({len(leaves)} nets)", figure, *quartiles(values)])
    report.append("Leaf nets by driver, as built\n")
    report.append(table(["driver", "figure", "least", "quarter", "median", "three quarters", "most"], rows))

    # LEVELS
    rows = []
    levels = sorted({int(net["level"]) for net in nets.values() if net["cell"].startswith("BUF")})
    for level in levels:
        buffers = [net for net in nets.values() if net["cell"].startswith("BUF") and int(net["level"]) == level]
        sizes = collections.Counter(net["cell"].split("_")[0].removeprefix("BUF") for net in buffers)
        delays = [net["output_ps"] - net["input_ps"] for net in buffers]
        delays_before = [nets_before[net["net"]]["output_ps"] - nets_before[net["net"]]["input_ps"] for net in buffers]
        inputs = [net["input_ps"] for net in buffers]
        inputs_before = [nets_before[net["net"]]["input_ps"] for net in buffers]
        rows.append([level, len(buffers), " ".join(f"{size}:{count}" for size, count in sorted(sizes.items())),
                     f"{statistics.mean(delays_before):.1f}", f"{statistics.mean(delays):.1f}",
                     f"{max(inputs_before) - min(inputs_before):.1f}", f"{max(inputs) - min(inputs):.1f}"])
    report.append("Clock buffers by level at SS: sizes after the sizing pass, mean cell delay and the spread of "
                  "the arrival at their inputs, before and after sizing\n")
    report.append(table(["level", "buffers", "sizes", "delay before ps", "delay after ps", "input spread before ps",
                         "input spread after ps"], rows))

    rows = []
    by_size = collections.defaultdict(list)
    for net in nets.values():
        if net["cell"].startswith("BUF"):
            by_size[net["cell"].split("_")[0]].append(net)
    for size in sorted(by_size, key=lambda name: statistics.mean(net["capacitance_ff"] for net in by_size[name])):
        group = by_size[size]
        before = [nets_before[net["net"]] for net in group]
        rows.append([size, len(group), f"{statistics.mean(net['capacitance_ff'] for net in group):.1f}",
                     f"{statistics.mean(net['output_ps'] - net['input_ps'] for net in before):.1f}",
                     f"{statistics.mean(net['output_ps'] - net['input_ps'] for net in group):.1f}",
                     f"{statistics.mean(net['slew_ps'] for net in before):.1f}",
                     f"{statistics.mean(net['slew_ps'] for net in group):.1f}"])
    report.append("Clock buffers by size after sizing: mean load, cell delay and slew at the loads, before "
                  "(all BUFx12f) and after\n")
    report.append(table(["size", "buffers", "load fF", "delay before ps", "delay after ps", "slew before ps",
                         "slew after ps"], rows))

    # LATENCY ADDED BY SIZING
    rows = []
    for label, key in [("cells from the root", lambda chain: len(chain) - 1),
                       ("BUFx4 on the path", lambda chain: sum(1 for net in chain if net["cell"].startswith("BUFx4")))]:
        groups = collections.defaultdict(list)
        for pin in registers:
            groups[key(stages(pin))].append(pin)
        for value in sorted(groups):
            added = [sinks[pin]["arrival_ps"] - sinks_before[pin]["arrival_ps"] for pin in groups[value]]
            after = [sinks[pin]["arrival_ps"] for pin in groups[value]]
            rows.append([label, value, len(added), f"{statistics.mean(added):.1f}", f"{min(added):.1f}",
                         f"{max(added):.1f}", f"{statistics.mean(after):.1f}"])
    report.append("Latency that the sizing pass added to the registers at SS, by path\n")
    report.append(table(["path", "count", "registers", "added mean ps", "least ps", "most ps", "arrival mean ps"],
                        rows))

    # WHERE THE SKEW GREW
    # Each stage's change in delay, from the arrival at its driver's input to the next one on the path, is
    # put down to the kind of stage. Adding one kind's changes alone to the arrivals before sizing, or taking
    # them alone off the arrivals as built, estimates the skew that that kind accounts for, to first order.
    def stage_kind(net):
        if net["cell"] == "port":
            return "clock port"
        if net["cell"].startswith("ICG"):
            return "clock gates (not resized)"
        if net["gates"] > 0:
            return "leaf buffers at clock gates"
        if net["registers"] + net["macros"] > 0:
            return "leaf buffers at registers"
        if net["level"] <= 2:
            return "root buffers"
        return "delay buffers (fanout 1)" if net["fanout"] == 1 else "trunk buffers"

    changes = {}
    for pin in registers:
        chain = stages(pin)
        parts = collections.Counter()
        for index, net in enumerate(chain):
            following = chain[index + 1]["net"] if index + 1 < len(chain) else None
            after = (nets[following]["input_ps"] if following else sinks[pin]["arrival_ps"]) - net["input_ps"]
            before = ((nets_before[following]["input_ps"] if following else sinks_before[pin]["arrival_ps"])
                      - nets_before[net["net"]]["input_ps"])
            parts[stage_kind(net)] += after - before
        changes[pin] = parts
    kinds = collections.Counter(stage_kind(net) for net in nets.values())
    upper = ["root buffers", "trunk buffers", "delay buffers (fanout 1)", "leaf buffers at clock gates"]
    rows = []
    for label, group in [(kind, [kind]) for kind in sorted(kinds)] + [("buffers above the register leaves", upper)]:
        added = [sum(changes[pin][kind] for kind in group) for pin in registers]
        alone = [sinks_before[pin]["arrival_ps"] + change for pin, change in zip(registers, added)]
        without = [sinks[pin]["arrival_ps"] - change for pin, change in zip(registers, added)]
        rows.append([label, sum(kinds[kind] for kind in group), f"{statistics.mean(added):.1f}", f"{min(added):.1f}",
                     f"{max(added):.1f}", f"{max(alone) - min(alone):.1f}", f"{max(without) - min(without):.1f}"])
    report.append("Delay that the sizing pass added, by kind of stage, and the skew at SS with that kind's change "
                  "alone and with all changes but that kind's (first-order estimate)\n")
    report.append(table(["stage", "cells", "added mean ps", "least ps", "most ps", "skew with it alone ps",
                         "skew without it ps"], rows))

    # BEFORE AND AFTER
    rows = []
    for label, values in [
            ("before sizing, placement estimates", [placed_before[pin] for pin in registers]),
            ("before sizing, final wires", [sinks_before[pin]["arrival_ps"] for pin in registers]),
            ("as built, final wires", [sinks[pin]["arrival_ps"] for pin in registers]),
            ("sign-off", [signoff["SS"][pin] for pin in registers])]:
        rows.append([label, *spread(values), f"{statistics.pstdev(values):.1f}"])
    summary = table(["tree", "earliest ps", "mean ps", "latest ps", "skew ps", "deviation ps"], rows)
    report.append("Register arrivals at SS, before and after the sizing pass\n")
    report.append(summary)

    # MACROS
    rows = []
    for pin, sink in sorted(sinks.items()):
        if sink["kind"] != "macro":
            continue
        buffer = nets[sink["net"]]
        feed = buffer["parent"]
        neighbours = [other for other in registers if nets[sinks[other]["net"]]["parent"] == feed]
        if not neighbours:
            raise ValueError(f"{pin}: no register leaf beside its buffer")
        offset = sink["arrival_ps"] - statistics.mean(sinks[other]["arrival_ps"] for other in neighbours)
        offset_before = (sinks_before[pin]["arrival_ps"]
                         - statistics.mean(sinks_before[other]["arrival_ps"] for other in neighbours))
        rows.append([pin, buffer["cell"].removesuffix("_ASAP7_75t_L"), f"{sink['arrival_ps']:.1f}",
                     f"{sink['arrival_ps'] - mean:+.1f}", len(neighbours), f"{offset:+.1f}", f"{offset_before:+.1f}"])
    report.append("Macro clock pins at SS (tree session): arrival, offset from the registers' mean, and from the "
                  "registers on the leaves beside the macro's buffer, as built and before sizing\n")
    report.append(table(["pin", "buffer", "arrival ps", "from mean ps", "neighbours", "from neighbours ps",
                         "before sizing ps"], rows))

    Path(args.out).write_text("\n".join(report))
    print(f"clock skew: {len(registers)} registers, report in {args.out}")
    print(summary)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"clock skew: {error}", file=sys.stderr)
        sys.exit(1)
