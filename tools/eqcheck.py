#!/usr/bin/env python3
"""Prove one netlist of the block equal to its RTL with eqcheck.

The job runs in its own folder under the build tree, resolved to its real path because eqcheck refuses a
path through a symbolic link, and reads its inputs from the folder in/ below it.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

SCAN_OUTPUTS = ["scan_out"]


def strip_ports(text, ports):
    """Turn the named output ports of a flat netlist into plain wires."""
    header_end = text.index(";") + 1
    header = text[:header_end]
    body = text[header_end:]
    for port in ports:
        header, count = re.subn(r"\s*\b%s\b\s*,|,\s*\b%s\b(?=\s*\))" % (port, port), "", header, count=1)
        if count != 1:
            sys.exit("eqcheck: port %s not found in the netlist header" % port)
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\\?%s\s*;)" % port, r"\1wire\2", body, count=1,
                              flags=re.M)
        if count != 1:
            sys.exit("eqcheck: no output declaration of %s in the netlist" % port)
    return header + body


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="hxe")
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200)
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    liberty = [os.path.realpath(path) for path in args.liberty]

    # REFERENCE
    # The RTL ties the scan outputs low; the netlist drives them from the chains, so they are not compared.
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "--threads", str(args.threads), "-o", reference,
               "--findings", os.path.join(inputs, "findings.txt")]
    for parameter in args.parameter:
        command += ["-G", parameter]
    for path in liberty:
        command += ["--lib", path]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    command += [os.path.realpath(path) for path in args.rtl]
    subprocess.run(command, check=True)

    # CANDIDATE
    with open(args.netlist) as source:
        netlist = strip_ports(source.read(), SCAN_OUTPUTS)
    candidate = os.path.join(inputs, "netlist.v")
    with open(candidate, "w") as target:
        target.write(netlist)

    hints = []
    if args.stages:
        hints_copy = os.path.join(inputs, "stages")
        shutil.copytree(os.path.realpath(args.stages), hints_copy)
        hints = ["in/stages"]

    # JOB
    # Two asynchronous clocks: the pulse rule is off, so glitches and crossings are left to sign-off.
    boxes = "in/ref.v.boxes"
    lines = [
        "input_paths:",
        "  - %s" % quoted(["in/ref.v", boxes]),
        "  - %s" % quoted(["in/netlist.v", boxes]),
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(liberty),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['core_clk', 'apb_clk']",
        "constants: {scan_en: 0}",
        "control_rule: off",
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.budget,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if hints:
        lines.append("hints: %s" % quoted(hints))
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # PROOF
    # Only exit 0 is a pass; 2 is no answer and fails like a difference.
    start = time.time()
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print("eqcheck: exit %d after %.0f s, %s" % (result.returncode, time.time() - start, work))
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
