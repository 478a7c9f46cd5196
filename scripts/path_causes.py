#!/usr/bin/env python3
"""Sorts the worst paths of a timing report by cause and by unit, with a histogram of endpoint slacks."""
import argparse
import collections
import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*(?:(\d+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
CLOCK_LATENCY = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay")
EXTERNAL = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(input|output) external delay")
PESSIMISM = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
CAUSES = ["port budget", "macro access", "clock arrival", "wire", "logic depth"]


def unit_of(name, kind):
    name = name.replace("\\", "")
    if "port" in kind:
        return "ports " + name.split("_")[0] + "_*"
    multiplier = re.match(r"^u_premul\.g_cmul\[(\d+)\]", name)
    if multiplier:
        return f"u_premul multiplier {multiplier.group(1)}"
    match = re.match(r"^(u_\w+?)[./]", name)
    return match.group(1) if match else "other"


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_paths(text):
    blocks = re.split(r"^Startpoint: ", text, flags=re.M)[1:]
    if not blocks:
        raise ValueError("no path in the report")
    paths = []
    for block in blocks:
        lines = block.splitlines()
        start, start_kind = re.match(r"(\S+)\s*\(([^)]*)\)", block).groups()
        endpoint = re.search(r"^Endpoint: (\S+)\s*\(([^)]*)\)", block, re.M)
        slack = None
        latencies = []
        pins = []
        external = 0.0
        pessimism = 0.0
        arrival_done = False
        for line in lines:
            if "data arrival time" in line:
                arrival_done = True
            match = CLOCK_LATENCY.match(line)
            if match:
                latencies.append(float(match.group(1)))
                continue
            match = EXTERNAL.match(line)
            if match and not arrival_done:
                external = float(match.group(1))
                continue
            match = PIN.match(line)
            if match and not arrival_done:
                pins.append((match.group(4), match.group(5), float(match.group(2)), int(match.group(1) or 0)))
                continue
            match = PESSIMISM.match(line)
            if match:
                pessimism = float(match.group(1))
                continue
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
        if not endpoint or slack is None or not pins:
            raise ValueError(f"path from {start} is incomplete")
        cell = wire = 0.0
        levels = 0
        fanout = 0
        for previous, current in zip(pins, pins[1:]):
            if instance_of(previous[0]) == instance_of(current[0]):
                cell += current[2]
                levels += 1
            else:
                wire += current[2]
            fanout = max(fanout, current[3], previous[3])
        launch = latencies[0] if latencies else 0.0
        capture = latencies[1] if len(latencies) > 1 else 0.0
        paths.append({
            "start": start, "end": endpoint.group(1), "start_kind": start_kind, "end_kind": endpoint.group(2),
            "slack": slack, "cell": cell, "wire": wire,
            "levels": levels, "fanout": fanout, "launch": launch, "capture": capture, "pessimism": pessimism, "external": external,
            "cells": [pin[1] for pin in pins],
        })
    return paths


def cause_of(path, check, clock_threshold, wire_share):
    if "port" in path["start_kind"] or "port" in path["end_kind"]:
        return "port budget"
    if any(cell.startswith("fake") for cell in path["cells"][:1] + path["cells"][-1:]):
        return "macro access"
    # The common part of the two clock paths is credited back, so only their own difference counts.
    skew = path["capture"] - path["launch"] + (path["pessimism"] if check == "setup" else -path["pessimism"])
    if (check == "setup" and skew < -clock_threshold) or (check == "hold" and skew > clock_threshold):
        return "clock arrival"
    data = path["cell"] + path["wire"]
    if data > 0 and path["wire"] / data > wire_share:
        return "wire"
    return "logic depth"


def histogram(slacks, width, low, high):
    counts = collections.Counter()
    for slack in slacks:
        if slack < low:
            counts[low - width] += 1
        elif slack < high:
            counts[width * int((slack - low) // width) + low] += 1
    peak = max(counts.values(), default=1)
    lines = []
    for bin_low in sorted(counts):
        label = f"< {low:.0f}" if bin_low < low else f"{bin_low:.0f} to {bin_low + width:.0f}"
        lines.append(f"{label:>14}  {counts[bin_low]:6d}  {'#' * max(1, round(40 * counts[bin_low] / peak))}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="a folder of scripts/path_causes.tcl: paths.rpt and endpoints.tsv")
    parser.add_argument("--check", choices=["setup", "hold"], required=True)
    parser.add_argument("--target", type=float, default=0.0, help="slack in ps below which a path counts as failing")
    parser.add_argument("--clock", type=float, default=15.0, help="clock skew in ps against the path that is its cause")
    parser.add_argument("--wire-share", type=float, default=0.35, help="share of the data delay in wires that is its cause")
    parser.add_argument("--bin", type=float, default=10.0)
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    try:
        paths = read_paths((folder / "paths.rpt").read_text())
        endpoint_lines = (folder / "endpoints.tsv").read_text().splitlines()
        if not endpoint_lines or endpoint_lines[0] != "endpoint\tslack_ps":
            raise ValueError("endpoints.tsv has no header")
        slacks = [float(line.split("\t")[1]) for line in endpoint_lines[1:]]
        if not slacks:
            raise ValueError("endpoints.tsv lists no endpoint")
    except (OSError, ValueError, IndexError) as error:
        print(f"PATH CAUSES CANNOT RUN: {folder}: {error}")
        return 2

    failing = sorted((path for path in paths if path["slack"] < arguments.target), key=lambda path: path["slack"])
    worst = min(slacks)
    print(f"{arguments.check}: {len(slacks)} endpoints, worst {worst:.1f} ps, "
          f"{sum(slack < arguments.target for slack in slacks)} below {arguments.target:.0f} ps; "
          f"{len(paths)} worst paths read, {len(failing)} of them below {arguments.target:.0f} ps")
    if len(failing) == len(paths) and len(paths) < sum(slack < arguments.target for slack in slacks):
        print(f"note: every path read fails, so the table covers the worst {len(paths)} endpoints only")
    print()
    print("endpoints by slack, ps")
    print("\n".join(histogram(slacks, arguments.bin, min(arguments.target, 10 * (worst // 10)), arguments.target + 100)))

    table = collections.defaultdict(collections.Counter)
    worst_by_unit = {}
    for path in failing:
        unit = unit_of(path["end"], path["end_kind"])
        path["cause"] = cause_of(path, arguments.check, arguments.clock, arguments.wire_share)
        table[unit][path["cause"]] += 1
        worst_by_unit[unit] = min(worst_by_unit.get(unit, path["slack"]), path["slack"])
    print()
    print(f"paths below {arguments.target:.0f} ps by unit of the endpoint and cause")
    print(f"{'unit':28s}" + "".join(f"{cause:>15s}" for cause in CAUSES) + f"{'worst ps':>10s}")
    for unit in sorted(table, key=lambda unit: worst_by_unit[unit]):
        print(f"{unit:28s}" + "".join(f"{table[unit][cause]:15d}" for cause in CAUSES) + f"{worst_by_unit[unit]:10.1f}")
    totals = collections.Counter(path["cause"] for path in failing)
    print(f"{'all':28s}" + "".join(f"{totals[cause]:15d}" for cause in CAUSES))

    print()
    print("worst paths: slack, levels, cell and wire delay, launch and capture clock, largest fanout, start, end")
    for path in failing[:20]:
        print(f"{path['slack']:8.1f} {path['levels']:3d} {path['cell']:7.1f} {path['wire']:6.1f} {path['launch']:7.1f} "
              f"{path['capture']:7.1f} {path['fanout']:4d}  {path['cause']:14s} {path['start']}  ->  {path['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
