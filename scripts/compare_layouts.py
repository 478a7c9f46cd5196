#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDSII records whose body holds only modification and access dates
DATE_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def gds_records(path):
    data = path.read_bytes()
    digest = hashlib.sha256()
    records = dates = offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATE_RECORDS:
            record = record[:4]
            dates += 1
        digest.update(record)
        records += 1
        offset += length
        if kind == 0x0400:  # ENDLIB; the rest is padding
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest(), records, dates


def main():
    parser = argparse.ArgumentParser(description="Compares two builds' final layouts: the DEF byte for byte, "
                                     "the GDS record for record with its dates left out.")
    parser.add_argument("first", type=Path, help="build folder, holding flow/6_final.def and flow/6_final.gds")
    parser.add_argument("second", type=Path)
    arguments = parser.parse_args()
    same = True
    try:
        first_def, second_def = (folder / "flow" / "6_final.def" for folder in (arguments.first, arguments.second))
        sums = [hashlib.sha256(path.read_bytes()).hexdigest() for path in (first_def, second_def)]
        print(f"DEF sha256 {sums[0]} {first_def}")
        print(f"DEF sha256 {sums[1]} {second_def}")
        same &= sums[0] == sums[1]
        results = [gds_records(folder / "flow" / "6_final.gds") for folder in (arguments.first, arguments.second)]
        for folder, (digest, records, dates) in zip((arguments.first, arguments.second), results):
            print(f"GDS sha256 without dates {digest}, {records} records, {dates} with dates, {folder}")
        same &= results[0][:2] == results[1][:2]
    except (OSError, ValueError) as error:
        print(f"LAYOUT COMPARE ERROR: {error}")
        return 2
    print("LAYOUTS EQUAL" if same else "LAYOUTS DIFFER")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
