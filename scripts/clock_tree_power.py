#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import statistics
import sys
from pathlib import Path

EDGES = ["west", "east", "north"]
SIZES = ["BUFx4", "BUFx6f", "BUFx8", "BUFx10", "BUFx12f"]


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def read_figures(path):
    figures = {}
    for row in read_table(path):
        figures[row["figure"]] = row["value"]
    return figures


def sinks_of(cell):
    return int(cell["registers"]) + int(cell["gates"]) + int(cell["macros"])


def size_of(master):
    name = master.split("_")[0]
    return "ICG" if name.startswith("ICG") else name


def stage_end(path):
    text = Path(path).read_text()
    final = re.search(r"^cts: setup WNS (\S+) ps.*hold (\S+) ps, TNS \S+ ps \(slow\); "
                      r"hold (\S+) ps, TNS \S+ ps \(fast\)", text, re.M)
    if not final:
        raise ValueError(f"{path}: the stage's last timing line is missing")
    return {"setup_ps": float(final.group(1)), "hold_slow_ps": float(final.group(2)),
            "hold_fast_ps": float(final.group(3))}


def summarize(run, folder):
    figures_dir = folder / "figures"
    tree = read_table(figures_dir / "tree_TT.tsv")
    tree_slow = {row["cell"]: row for row in read_table(figures_dir / "tree_SS.tsv")}
    sinks = read_table(figures_dir / "sinks_SS.tsv")
    typical = read_figures(figures_dir / "block_TT.tsv")
    slow = read_figures(figures_dir / "block_SS.tsv")
    fast = read_figures(figures_dir / "block_FF.tsv")
    if len(tree_slow) != len(tree):
        raise ValueError(f"{run}: {len(tree)} tree cells at TT and {len(tree_slow)} at SS")
    result = {"run": run}

    # POWER AT TT
    parts = collections.Counter()
    for cell in tree:
        if cell["clock"] != "core_clk":
            key = "apb_clk"
        elif cell["kind"] == "gate":
            key = "gates"
        elif cell["gate"] == "-":
            key = "free buffers"
        else:
            key = "gated buffers"
        parts[key] += float(cell["total_uw"])
    result["power"] = {key: value / 1000.0 for key, value in parts.items()}
    result["power_tree"] = float(typical["power_tree_mw"])
    if abs(sum(parts.values()) / 1000.0 - result["power_tree"]) > 0.001:
        raise ValueError(f"{run}: tree cells add up to {sum(parts.values()):.1f} uW, the block figure is "
                         f"{result['power_tree']} mW")
    result["power_registers"] = float(typical["power_registers_mw"])
    result["power_logic"] = float(typical["power_logic_mw"])

    # CELLS BY SIZE AND LEVEL
    core = [cell for cell in tree if cell["clock"] == "core_clk"]
    result["cells"] = len(tree)
    result["sizes_free"] = collections.Counter(size_of(cell["master"]) for cell in core
                                               if cell["gate"] == "-" and cell["kind"] == "buffer")
    result["sizes_gated"] = collections.Counter(size_of(cell["master"]) for cell in core
                                                if cell["gate"] != "-" and cell["kind"] == "buffer")
    result["gates"] = sum(1 for cell in core if cell["kind"] == "gate")
    levels = collections.defaultdict(collections.Counter)
    for cell in core:
        if cell["kind"] == "buffer":
            levels[int(cell["level"])][size_of(cell["master"])] += 1
    result["levels"] = levels
    result["delay_buffers"] = sum(1 for cell in core if cell["kind"] == "buffer" and cell["gate"] == "-"
                                  and cell["fanout"] == "1")

    # LEAVES
    free_leaves = [cell for cell in core if cell["kind"] == "buffer" and cell["gate"] == "-" and sinks_of(cell) > 0]
    gated_leaves = [cell for cell in core if cell["gate"] != "-" and cell["kind"] == "buffer"
                    and int(cell["registers"]) > 0]
    gate_leaves = [cell for cell in core if cell["kind"] == "gate" and int(cell["registers"]) > 0]
    if not free_leaves or not gated_leaves:
        raise ValueError(f"{run}: no leaf on the free-running clock or behind a gate")
    result["free_leaves"] = len(free_leaves)
    result["free_sinks"] = [sinks_of(cell) for cell in free_leaves]
    result["free_load"] = statistics.mean(float(cell["load_ff"]) for cell in free_leaves)
    result["free_kinds"] = collections.defaultdict(list)
    for cell in free_leaves:
        kinds = [kind for kind in ("registers", "gates", "macros") if int(cell[kind]) > 0]
        result["free_kinds"]["+".join(kinds)].append(sinks_of(cell))
    result["gated_leaves"] = len(gated_leaves) + len(gate_leaves)
    result["gated_sinks"] = [int(cell["registers"]) for cell in gated_leaves + gate_leaves]
    result["leaf_slew"] = max(float(tree_slow[cell["cell"]]["slew_ps"]) for cell in free_leaves + gated_leaves)

    # ARRIVALS AT SS
    registers = [sink for sink in sinks if sink["clock"] == "core_clk" and sink["kind"] in ("flop", "spare")]
    arrivals = [float(sink["arrival_ps"]) for sink in registers]
    mean = statistics.mean(arrivals)
    result["registers"] = len(registers)
    result["arrival"] = (min(arrivals), mean, max(arrivals))
    result["skew"] = max(arrivals) - min(arrivals)
    result["register_slew"] = max(float(sink["slew_ps"]) for sink in registers)
    depths = [int(sink["level"]) for sink in registers]
    result["depth"] = f"{min(depths)}-{max(depths)}"
    result["ports"] = {}
    for edge in EDGES:
        offsets = [float(sink["arrival_ps"]) - mean for sink in registers if edge in sink["edge"].split("+")]
        if not offsets:
            raise ValueError(f"{run}: no port register on the {edge} edge")
        result["ports"][edge] = (len(offsets), min(offsets), max(offsets))
    gates = [float(sink["arrival_ps"]) - mean for sink in sinks if sink["kind"] == "gate"]
    result["gate_offset"] = statistics.mean(gates)
    macros = [float(sink["arrival_ps"]) - mean for sink in sinks if sink["kind"] == "macro"]
    result["macro_offset"] = (min(macros), max(macros))

    # TIMING
    result["gate_enable_setup"] = float(slow["gate_enable_setup_ps"])
    result["setup"] = float(slow["setup_wns_ps"])
    result["hold_fast"] = float(fast["hold_wns_ps"])
    result["hold_ends"] = int(fast["hold_ends_under_margin"])
    result["hold_cells"] = int(fast["hold_delay_cells"])
    result.update(stage_end(folder / "3_cts.log"))
    return result


def quartiles(values):
    ordered = sorted(values)
    return [ordered[0], ordered[len(ordered) // 4], ordered[len(ordered) // 2], ordered[3 * len(ordered) // 4],
            ordered[-1]]


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Figures of clock trees built on one placement.")
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER, each with figures/ and 3_cts.log")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    results = []
    for item in args.runs:
        name, _, folder = item.partition("=")
        if not folder:
            raise ValueError(f"{item}: give NAME=FOLDER")
        results.append(summarize(name, Path(folder)))

    report = []
    names = [result["run"] for result in results]
    rows = []

    def row(label, function):
        rows.append([label] + [function(result) for result in results])

    row("clock tree power at TT, mW", lambda r: f"{r['power_tree']:.3f}")
    row("  free-running buffers, mW", lambda r: f"{r['power'].get('free buffers', 0):.3f}")
    row("  clock gates, mW", lambda r: f"{r['power'].get('gates', 0):.3f}")
    row("  buffers behind gates, mW", lambda r: f"{r['power'].get('gated buffers', 0):.3f}")
    row("  apb_clk tree, mW", lambda r: f"{r['power'].get('apb_clk', 0):.3f}")
    row("registers at TT, mW", lambda r: f"{r['power_registers']:.3f}")
    row("other logic at TT, mW", lambda r: f"{r['power_logic']:.3f}")
    row("tree cells (both clocks)", lambda r: r["cells"])
    for size in SIZES:
        row(f"  {size}, free-running / behind gates",
            lambda r, size=size: f"{r['sizes_free'].get(size, 0)} / {r['sizes_gated'].get(size, 0)}")
    row("  clock gates", lambda r: r["gates"])
    row("  free-running buffers of fanout 1", lambda r: r["delay_buffers"])
    row("free-running leaves", lambda r: r["free_leaves"])
    row("  sinks per leaf, mean (most)", lambda r: f"{statistics.mean(r['free_sinks']):.1f} ({max(r['free_sinks'])})")
    row("  load per leaf, fF", lambda r: f"{r['free_load']:.1f}")
    for kinds in ("registers", "gates", "macros", "registers+gates"):
        row(f"  leaves at {kinds.replace('+', ' and ')}, count (sinks per leaf)",
            lambda r, kinds=kinds: f"{len(r['free_kinds'][kinds])} "
            f"({statistics.mean(r['free_kinds'][kinds]) if r['free_kinds'][kinds] else 0:.1f})")
    row("leaves behind gates", lambda r: r["gated_leaves"])
    row("  registers per leaf, mean (most)",
        lambda r: f"{statistics.mean(r['gated_sinks']):.1f} ({max(r['gated_sinks'])})")
    row("tree cells from the port to a register", lambda r: r["depth"])
    row("register arrival at SS, least / mean / most, ps",
        lambda r: " / ".join(f"{value:.1f}" for value in r["arrival"]))
    row("skew at SS over the registers, ps", lambda r: f"{r['skew']:.1f}")
    for edge in EDGES:
        row(f"{edge} port registers from the mean, ps",
            lambda r, edge=edge: f"{r['ports'][edge][1]:+.1f} to {r['ports'][edge][2]:+.1f}")
    row("clock gates' clock pins from the mean, ps", lambda r: f"{r['gate_offset']:+.1f}")
    row("macro clock pins from the mean, ps", lambda r: f"{r['macro_offset'][0]:+.1f} to {r['macro_offset'][1]:+.1f}")
    row("largest slew at a register at SS, ps", lambda r: f"{r['register_slew']:.1f}")
    row("hold delay cells after the stage", lambda r: r["hold_cells"])
    row("hold at SS / FF at the stage's end, ps (its log)",
        lambda r: f"{r['hold_slow_ps']:+.1f} / {r['hold_fast_ps']:+.1f}")
    row("hold at FF after the stage, ps (FF session)", lambda r: f"{r['hold_fast']:+.1f}")
    row("  endpoints under the 9 ps margin", lambda r: r["hold_ends"])
    row("setup at SS at the stage's end, ps (its log)", lambda r: f"{r['setup_ps']:+.1f}")
    row("setup at SS after the stage, ps (SS session)", lambda r: f"{r['setup']:+.1f}")
    row("setup at the gates' enables at SS, ps", lambda r: f"{r['gate_enable_setup']:+.1f}")
    report.append(table(["figure"] + names, rows))

    rows = []
    levels = sorted({level for result in results for level in result["levels"]})
    for level in levels:
        rows.append([level] + [" ".join(f"{size.removeprefix('BUF')}:{count}"
                                        for size, count in sorted(result["levels"].get(level, {}).items()))
                               or "-" for result in results])
    report.append("core_clk buffers by level (the port's first buffer is level 1), including buffers behind gates\n")
    report.append(table(["level"] + names, rows))

    rows = []
    for result in results:
        rows.append([result["run"], "free-running"] + [f"{value}" for value in quartiles(result["free_sinks"])])
        rows.append([result["run"], "behind gates"] + [f"{value}" for value in quartiles(result["gated_sinks"])])
    report.append("Sinks per leaf: least, quarter, median, three quarters, most\n")
    report.append(table(["run", "leaves", "least", "quarter", "median", "three quarters", "most"], rows))

    Path(args.out).write_text("\n".join(report))
    print(report[0])


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"clock tree power: {error}", file=sys.stderr)
        sys.exit(1)
