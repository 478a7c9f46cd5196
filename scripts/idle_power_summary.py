#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

PARTS = [
    ("clock tree", "clock"),
    ("registers", "sequential"),
    ("combinational", "combinational"),
]
ENABLE = re.compile(r"^(\S+) (\S+) (\S+) (\S+)$")


def read_figures(path):
    figures = {}
    enables = []
    with open(path) as lines:
        if next(lines, "").rstrip("\n") != "figure\tvalue":
            raise ValueError(f"{path}: the first line is not the header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: {len(fields)} fields, not 2")
            name, value = fields
            if name == "macro_enable":
                match = ENABLE.match(value)
                if not match:
                    raise ValueError(f"{path}:{number}: unparsed enable {value!r}")
                pin, density, duty, origin = match.groups()
                enables.append((pin, float(density), float(duty), origin))
            else:
                figures[name] = float(value)
    for name in ["pins", "pins_annotated_pct", "power_total_total_mw", "register_clocks", "clock_gates"]:
        if name not in figures:
            raise ValueError(f"{path}: no {name}")
    return figures, enables


def read_log(path):
    text = open(path).read()
    window = re.search(r"^FIGURE idle_window_ns (\S+) (\S+)$", text, re.M)
    cycles = re.search(r"^FIGURE idle_core_cycles (\d+)$", text, re.M)
    period = re.search(r"^FIGURE core_period_ps (\S+)$", text, re.M)
    if not (window and cycles and period) or not re.search(r"^IDLE PASS", text, re.M):
        raise ValueError(f"{path}: no IDLE PASS with the window's figures")
    return float(window[1]), float(window[2]), int(cycles[1]), float(period[1])


def main():
    parser = argparse.ArgumentParser(description="Idle power of the levels by part, with the macros' figures.")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "FIGURES", "LOG"))
    parser.add_argument("--limits", required=True, help="the [power] macro_mw figures")
    parser.add_argument("--min-annotated-pct", type=float, required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.limits, "rb") as file:
            macro_mw = tomllib.load(file).get("power", {}).get("macro_mw")
        if not macro_mw:
            raise ValueError(f"{arguments.limits}: no [power] macro_mw figures")
        levels = []
        for name, figures_path, log_path in arguments.level:
            figures, enables = read_figures(figures_path)
            levels.append((name, figures, enables, read_log(log_path)))
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"idle power: cannot read the inputs: {error}")
        return 1

    # CHECKS
    faults = []
    for name, figures, enables, _ in levels:
        if figures["pins_annotated_pct"] < arguments.min_annotated_pct:
            faults.append(f"{name}: the dump annotates {figures['pins_annotated_pct']:.2f}% of the pins")
        counts = {key.removeprefix("macro_count_"): int(value) for key, value in figures.items()
                  if key.startswith("macro_count_")}
        unknown = sorted(set(counts) - set(macro_mw))
        if not counts or unknown:
            faults.append(f"{name}: no macros, or no figure for {', '.join(unknown)}")
        if len(enables) != 2 * sum(counts.values()):
            faults.append(f"{name}: {len(enables)} macro enables for {sum(counts.values())} macros")
        for pin, density, duty, origin in enables:
            if origin != "vcd" or density != 0.0 or duty != 0.0:
                faults.append(f"{name}: {pin} is not low through the window ({density} {duty} {origin})")
    if faults:
        for fault in faults:
            print(f"idle power: FAIL {fault}")
        return 1

    # TABLE
    rows = {}
    for name, figures, _, _ in levels:
        counts = {key.removeprefix("macro_count_"): int(value) for key, value in figures.items()
                  if key.startswith("macro_count_")}
        values = [figures[f"power_{group}_internal_mw"] + figures[f"power_{group}_switching_mw"]
                  for _, group in PARTS]
        assumed = sum(macro_mw[master] * count for master, count in counts.items())
        macros = figures["power_macro_internal_mw"] + figures["power_macro_switching_mw"] + assumed
        leakage = figures["power_total_leakage_mw"]
        report_total = figures["power_total_total_mw"]
        rows[name] = values + [macros, leakage, report_total + assumed, report_total]
    labels = [part for part, _ in PARTS] + ["macros", "leakage", "total", "without macros"]
    names = [name for name, _, _, _ in levels]
    width = max(len(name) for name in names) + 2
    print(f"{'part (mW, TT)':<18}" + "".join(f"{name:>{width}}" for name in names))
    for index, label in enumerate(labels):
        print(f"{label:<18}" + "".join(f"{rows[name][index]:>{width}.3f}" for name in names))
    print()
    for name, figures, enables, (start, end, cycles, period) in levels:
        print(f"{name}: window {start:.3f} to {end:.3f} ns, {cycles} core cycles at {period:.3f} ps, "
              f"{figures['pins_annotated']:.0f} of {figures['pins']:.0f} pins annotated "
              f"({figures['pins_annotated_pct']:.2f}%), {len(enables)} macro enables low throughout, "
              f"{figures['register_clocks_running']:.0f} of {figures['register_clocks']:.0f} register clock pins "
              f"and {figures['clock_gates_open']:.0f} of {figures['clock_gates']:.0f} clock gates toggling")
    print("macros: each at the specification's figure in full, as sign-off books it, although its enables are "
          "low. The specification gives no figure for an SRAM at rest, so the total without macros is the logic "
          "and its clock alone.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
