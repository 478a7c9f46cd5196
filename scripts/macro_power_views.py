import argparse
import pathlib
import re
import sys


# Sign-off adds the specification's power figure of each macro to what its Liberty view states, and the
# kit's fake views state power of their own. The copies keep every timing arc and pin but no internal power
# and no leakage, so that the specification's figure is each macro's whole power.
def strip_power(text, name):
    output = []
    position = 0
    removed = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        end = None
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index + 1
                    break
        if end is None:
            raise SystemExit(f"{name}: an internal_power group does not close")
        output.append(text[position:match.start()])
        position = end
        removed += 1
    output.append(text[position:])
    stripped = "".join(output)
    stripped, leakages = re.subn(r"(\bcell_leakage_power\s*:\s*)[-0-9.eE+]+", r"\g<1>0.0", stripped)
    if removed == 0 or leakages != 1:
        raise SystemExit(f"{name}: expected internal power groups and one cell leakage, found {removed} and {leakages}")
    return stripped, removed


def main():
    parser = argparse.ArgumentParser(description="Copies of macro Liberty views without power.")
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for view in arguments.views:
        path = pathlib.Path(view)
        text = path.read_text()
        stripped, removed = strip_power(text, path.name)
        (out / path.name).write_text(stripped)
        print(f"{path.name}: {removed} internal power groups and the leakage removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
