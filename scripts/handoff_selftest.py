#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import tomllib

OPTIONS = {"lef": "--lef", "slow": "--slow-liberty", "fast": "--fast-liberty", "func_sdc": "--func-sdc"}
SOURCES = {"lef": "{top}.lef", "slow": "{top}_ss.lib", "fast": "{top}_ff.lib", "func_sdc": "{top}_func.sdc"}


def moved_pin(text, pin, shift):
    # Every rectangle of the pin's PORT moves; nothing else in the file changes.
    block = re.search(r"^(\s*PIN " + re.escape(pin) + r"\s*$.*?^\s*END " + re.escape(pin) + r"\s*$)",
                      text, re.S | re.M)
    if not block:
        raise SystemExit(f"moved pin: no pin {pin} in the LEF")

    def move(found):
        x0, y0, x1, y1 = (float(value) for value in found.groups())
        return (f"RECT {x0 + shift[0]:.4f} {y0 + shift[1]:.4f} "
                f"{x1 + shift[0]:.4f} {y1 + shift[1]:.4f}")

    moved, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", move, block.group(1))
    if count == 0:
        raise SystemExit(f"moved pin: pin {pin} has no rectangle")
    return text[:block.start(1)] + moved + text[block.end(1):]


def changed_arc(text, pin, timing_type, add):
    # The values of every table in the pin's timing group of that type grow by the same amount.
    lines = text.splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
    if start is None:
        raise SystemExit(f"changed arc: no pin {pin} in the Liberty file")
    depth = 0
    group = None
    for index in range(start, len(lines)):
        if lines[index].strip() == "timing() {":
            group = (index, depth)
        depth += lines[index].count("{") - lines[index].count("}")
        if group and depth == group[1]:
            if f"timing_type : {timing_type};" in [line.strip() for line in lines[group[0]:index]]:
                for inner in range(group[0], index):
                    if lines[inner].lstrip().startswith(("values(", '"')):
                        lines[inner] = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                                              lambda found: f"{float(found.group(0)) + add:g}", lines[inner])
                return "".join(lines)
            group = None
        if depth == 0:
            break
    raise SystemExit(f"changed arc: pin {pin} has no {timing_type} group")


def changed_constraints(text, replace, append):
    if replace:
        if replace[0] not in text:
            raise SystemExit(f"changed constraints: '{replace[0]}' is not in the file")
        text = text.replace(replace[0], replace[1], 1)
    return text + "".join(line + "\n" for line in append)


def make_view(case, folder, top, out):
    source = folder / SOURCES[case["view"]].format(top=top)
    target = out / f"{case['name']}{''.join(pathlib.Path(case.get('file', source)).suffixes)}"
    if "file" in case:
        shutil.copyfile(case["file"], target)
    elif "shift_um" in case:
        target.write_text(moved_pin(source.read_text(), case["pin"], case["shift_um"]))
    elif "timing_type" in case:
        target.write_text(changed_arc(source.read_text(), case["pin"], case["timing_type"], case["add_ps"]))
    elif "replace" in case or "append" in case:
        target.write_text(changed_constraints(source.read_text(), case.get("replace"), case.get("append", [])))
    else:
        raise SystemExit(f"case {case['name']}: no change given")
    return target


def main():
    parser = argparse.ArgumentParser(description="Make bad hand-off views and see the check fail on each.")
    parser.add_argument("--dir", required=True, help="folder of the good hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", required=True, help="the check's command line for the good views")
    parser.add_argument("--case", action="append", help="run only the cases of these names")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.dir)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    cases = tomllib.loads(pathlib.Path(arguments.cases).read_text())["case"]
    passed = failed = 0
    for case in cases:
        if arguments.case and case["name"] not in arguments.case:
            continue
        view = make_view(case, folder, arguments.top, out)
        command = shlex.split(arguments.check) + [OPTIONS[case["view"]], str(view), "--work",
                                                  str(out / case["name"]), "--parts", *case["parts"]]
        for key in ("corners", "modes"):
            if key in case:
                command += [f"--{key}", *case[key]]
        for fault in case["faults"]:
            command += ["--expect-fault", fault]
        log = out / f"{case['name']}.log"
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write_text(result.stdout)
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        print(f"{verdict} {case['name']}: {case['reason']} (log {log})")
        for line in result.stdout.splitlines():
            if line.startswith("FAULT") and any(re.search(fault, line) for fault in case["faults"]):
                print(f"    {line}")
                break
        if result.returncode == 0:
            passed += 1
        else:
            failed += 1
            print("\n".join("    " + line for line in result.stdout.splitlines()[-8:]))
    print(f"handoff selftest: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
