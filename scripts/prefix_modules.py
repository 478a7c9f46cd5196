#!/usr/bin/env python3
"""Copies RTL files with a prefix on every module that they declare, so that two copies of a design elaborate together."""

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^(\s*module\s+)(\w+)\b", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder of the renamed copies")
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    texts = {}
    for path in args.files:
        if path.name in {known.name for known in texts}:
            sys.exit(f"prefix_modules: two files named {path.name}")
        texts[path] = path.read_text()

    names = set()
    for text in texts.values():
        names.update(match.group(2) for match in DECLARATION.finditer(text))
    if not names:
        sys.exit("prefix_modules: no module declared in the files given")

    # A declaration, or an instantiation at the start of a line: the name, then a parameter list or an
    # instance name with its port list.
    alternatives = "|".join(sorted(names, key=len, reverse=True))
    declaration = re.compile(rf"^(\s*module\s+)({alternatives})\b", re.MULTILINE)
    instance = re.compile(rf"^(\s*)({alternatives})\b(?=\s*(#|\w+\s*\())", re.MULTILINE)
    label = re.compile(rf"(\bendmodule\s*:\s*)({alternatives})\b")
    leftover = re.compile(rf"\b({alternatives})\b\s*(#|\w+\s*\()")
    comment = re.compile(r"//.*")

    args.out.mkdir(parents=True, exist_ok=True)
    renamed = 0
    for path, text in texts.items():
        for pattern in (declaration, instance, label):
            text, count = pattern.subn(lambda match: match.group(1) + args.prefix + match.group(2), text)
            renamed += count
        missed = leftover.search(comment.sub("", text))
        if missed:
            sys.exit(f"prefix_modules: {path}: {missed.group(1)} is still instantiated without the prefix")
        (args.out / path.name).write_text(text)

    print(f"prefix_modules: {len(names)} modules in {len(texts)} files prefixed with {args.prefix}, "
          f"{renamed} names changed")


if __name__ == "__main__":
    main()
