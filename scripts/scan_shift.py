#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

HARNESS = Path(__file__).resolve().parent / "scan_shift_tb.sv"
CHAINS = 17
CORE_CHAINS = 16
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")

# The ICG cell has a latch, which cell models read from Liberty leave out. The enable is caught while the
# clock is low, as in the cell.
CLOCK_GATE_MODEL = """module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
"""

EMPTY_MODEL = """module {name} ();
endmodule
"""


class CannotRun(Exception):
    pass


class BrokenChain(Exception):
    pass


# NETLIST
def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if modules.count("hxe") != 1:
        raise CannotRun(f"{path}: no single module hxe (modules: {modules[:5]})")
    if len(modules) != 1:
        raise CannotRun(f"{path}: more than one module; a flat netlist is expected")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    aliases = []
    wires = set()
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"^(wire|input|output|inout|reg|supply0|supply1)\b(\s*\[[^]]*\])?(.*)$", statement, re.S)
        if declaration:
            wires |= {plain(name) for name in declaration.group(3).split(",")}
            continue
        if not statement:
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise CannotRun(f"unreadable statement: {statement[:80]}")
            aliases.append((plain(match.group(2)), plain(match.group(1))))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CannotRun(f"unreadable statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections)}
        instances[plain(name)] = (master, pins)
    if not instances:
        raise CannotRun(f"{path}: no instances")
    return instances, aliases, wires & set(instances)


# An instance may not share its name with a net in Verilog, so the simulated copy renames such instances.
def rename_instances(path, names, copy):
    pattern = re.compile(r"^(\s*\S+\s+)(\S+)(\s*\()")
    lines = []
    for line in Path(path).read_text().splitlines(keepends=True):
        match = pattern.match(line)
        if match and match.group(2) in names:
            line = f"{match.group(1)}{match.group(2)}_instance{line[match.end(2):]}"
        lines.append(line)
    Path(copy).write_text("".join(lines))


# CHAIN TRACE
def scan_graph(instances, aliases):
    loads = {}
    for name, (master, pins) in instances.items():
        if SCAN_FLOP.match(master) and "SI" in pins:
            loads.setdefault(pins["SI"], []).append(("flop", name, 0))
        elif (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins and "Y" in pins:
            inversion = 1 if INVERTER.match(master) else 0
            loads.setdefault(pins["A"], []).append(("net", pins["Y"], inversion))
    for source, target in aliases:
        loads.setdefault(source, []).append(("net", target, 0))
    return loads


# Scan inputs and scan output ports that a net reaches through buffers and inverters, with the inversions
# on the way.
def reach(loads, net):
    flops = []
    ports = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        port = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if port:
            ports.append((int(port.group(1)), inversions))
        for kind, target, inversion in loads.get(current, []):
            if kind == "flop":
                flops.append((target, inversions))
            else:
                pending.append((target, inversions + inversion))
    return flops, ports


def trace_chain(index, instances, loads):
    flops = []
    inversions = 0
    net = f"scan_in[{index}]"
    on_chain = set()
    while True:
        reached_flops, reached_ports = reach(loads, net)
        if len(reached_flops) + len(reached_ports) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            raise BrokenChain(f"chain {index}: after {where} the scan path reaches {len(reached_flops)} scan inputs "
                              f"and {len(reached_ports)} scan outputs, not one")
        if reached_ports:
            port, link_inversions = reached_ports[0]
            if port != index:
                raise BrokenChain(f"chain {index} ends on scan_out[{port}]")
            inversions += link_inversions
            return flops, inversions
        flop, link_inversions = reached_flops[0]
        if flop in on_chain:
            raise BrokenChain(f"chain {index} meets {flop} twice")
        on_chain.add(flop)
        flops.append(flop)
        master, pins = instances[flop]
        if "QN" in pins:
            net = pins["QN"]
            inversions += link_inversions + 1
        elif "Q" in pins:
            net = pins["Q"]
            inversions += link_inversions
        else:
            raise BrokenChain(f"chain {index}: {flop} ({master}) has no output connected")


# CELL MODELS
def write_models(instances, liberty, own_models, work):
    cells = work / "cells.v"
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty)
    result = subprocess.run(["yosys", "-q", "-p", f"{commands}write_verilog -noattr {cells}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not cells.exists():
        raise CannotRun(f"cell models from Liberty failed: {result.stderr[-400:]}")
    defined = set()
    for path in [cells] + own_models:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    extra = []
    missing = set()
    masters = {}
    for name, (master, pins) in instances.items():
        masters.setdefault(master, pins)
    for master, pins in sorted(masters.items()):
        if master in defined:
            continue
        if master.startswith("ICG"):
            extra.append(CLOCK_GATE_MODEL.format(name=master))
        elif PHYSICAL_ONLY.match(master) and not pins:
            extra.append(EMPTY_MODEL.format(name=master))
        else:
            missing.add(master)
    extra_file = work / "cells_extra.v"
    extra_file.write_text("\n".join(extra))
    return [cells, extra_file], missing


# SIMULATION
def simulate(netlist, models, lengths, inversions, work, seed, jobs):
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "scan_shift_tb", "--Mdir", str(objects), "-j", str(jobs),
               "-CFLAGS", "-O1", "--x-initial", "unique", "--x-assign", "unique",
               str(HARNESS), str(Path(netlist).resolve())] + [str(Path(model).resolve()) for model in models]
    (work / "verilate.cmd").write_text(" ".join(command) + "\n")
    with open(work / "verilate.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = (work / "verilate.log").read_text()[-2000:]
        raise CannotRun(f"the harness did not build (log {work / 'verilate.log'}):\n{tail}")
    arguments = [f"+length_{index}={lengths[index]}" for index in range(CHAINS)]
    arguments += [f"+inversions_{index}={inversions[index]}" for index in range(CHAINS)]
    arguments += [f"+seed={seed}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    run = [str(objects / "Vscan_shift_tb")] + arguments
    (work / "run.cmd").write_text(" ".join(run) + "\n")
    result = subprocess.run(run, capture_output=True, text=True, timeout=1800)
    (work / "run.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        instances, aliases, clashes = read_netlist(arguments.netlist)
        netlist = Path(arguments.netlist)
        if clashes:
            print(f"WARNING {len(clashes)} instances share their name with a net, such as {sorted(clashes)[0]}; "
                  "the simulated copy renames them")
            netlist = work / "netlist.v"
            rename_instances(arguments.netlist, clashes, netlist)
        loads = scan_graph(instances, aliases)

        # CHAINS
        lengths = []
        inversions = []
        broken = []
        on_chains = 0
        for index in range(CHAINS):
            try:
                flops, count = trace_chain(index, instances, loads)
            except BrokenChain as error:
                broken.append(str(error))
                lengths.append(0)
                inversions.append(0)
                continue
            clock = "core_clk" if index < CORE_CHAINS else "apb_clk"
            print(f"chain {index} ({clock}): {len(flops)} flops, {count} inversions, {flops[0]} to {flops[-1]}")
            lengths.append(len(flops))
            inversions.append(count)
            on_chains += len(flops)
        scan_flops = sum(1 for master, _ in instances.values() if SCAN_FLOP.match(master))
        print(f"scan flops: {scan_flops} in the netlist, {on_chains} on the chains")
        if broken:
            for message in broken:
                print(f"FAIL {message}")
            print(f"SCAN SHIFT FAIL: {len(broken)} chains cannot be traced")
            return 1

        # MODELS AND RUN
        own_models = [Path(model) for model in arguments.models]
        models, missing = write_models(instances, arguments.liberty, own_models, work)
        if missing:
            raise CannotRun(f"no model for {sorted(missing)[:10]}")
        models += own_models
        code, output = simulate(netlist, models, lengths, inversions, work, arguments.seed, arguments.jobs)
    except (CannotRun, OSError, subprocess.TimeoutExpired) as error:
        print(f"SCAN SHIFT CANNOT RUN: {error}")
        return 2
    for line in output.splitlines():
        if line.startswith(("chain ", "SCAN SHIFT", "%Error", "%Warning")):
            print(line)
    print(f"run time {time.time() - start:.0f} s, logs in {work}")
    if code != 0 or "SCAN SHIFT FAIL" in output or "SCAN SHIFT PASS" not in output:
        if "SCAN SHIFT" not in output:
            print(f"SCAN SHIFT FAIL: the simulation ended with code {code} and no verdict")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
