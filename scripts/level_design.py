#!/usr/bin/env python3
"""Writes a level's design description from the project's, with its sources under a folder of copies."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="design.json")
    parser.add_argument("--prefix", required=True, help="folder that holds the level's copies of the sources")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target in ns")
    parser.add_argument("--sdc", help="the level's functional constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.source))
    design["files"] = [args.prefix + "/" + name for name in design["files"]]
    design["bench"]["files"] = [args.prefix + "/" + name for name in design["bench"]["files"]]

    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for setting in args.clock:
        port, _, period = setting.partition("=")
        if port not in clocks or not period:
            sys.exit(f"level_design: no clock {port!r} in {args.source}, or no period in {setting!r}")
        clocks[port]["period_ns"] = float(period)
        clocks[port]["target_ns"] = float(period)
    if args.sdc:
        design["flow"]["sdc"] = [args.sdc]

    json.dump(design, open(args.out, "w"), indent=2)


if __name__ == "__main__":
    main()
