#!/usr/bin/env python3
"""Compare two GDS files record by record and name the records that differ.

The date fields of BGNLIB and BGNSTR (modification and access time) are
reported apart from every other difference, because a writer stamps them
with the time of writing.
"""
import argparse
import collections
import sys

NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
         0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
         0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
         0x12: "SNAME", 0x13: "COLROW", 0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING",
         0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x21: "PATHTYPE", 0x26: "BOXTYPE", 0x2B: "PROPATTR",
         0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE"}
DATED = (0x01, 0x05)


def records(path):
    with open(path, "rb") as file:
        data = file.read()
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            sys.exit(f"gds_record_diff: {path}: record of length {length} at byte {offset}")
        yield offset, data[offset + 2], data[offset + 4:offset + length]
        if data[offset + 2] == 0x04:
            return
        offset += length
    sys.exit(f"gds_record_diff: {path}: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    dates = 0
    others = collections.Counter()
    examples = []
    count = 0
    first = list(records(arguments.first))
    second = list(records(arguments.second))
    if len(first) != len(second):
        others["record count"] += 1
        examples.append(f"{len(first)} records against {len(second)}")
    for one, two in zip(first, second):
        count += 1
        offset, kind, body = one
        _, other_kind, other_body = two
        if kind != other_kind or (body != other_body and kind not in DATED):
            others[NAMES.get(kind, hex(kind))] += 1
            if len(examples) < 5:
                examples.append(f"byte {offset}: {NAMES.get(kind, hex(kind))} against {NAMES.get(other_kind, hex(other_kind))}")
        elif body != other_body:
            if len(body) != 24 or len(other_body) != 24:
                others[NAMES[kind] + " length"] += 1
            dates += 1
    print(f"{count} records compared, {dates} BGNLIB or BGNSTR records differ only in their dates")
    for name, number in sorted(others.items()):
        print(f"{number} {name} records differ")
    for example in examples:
        print(example)
    if others:
        sys.exit(1)
    print("no difference outside the dates")


if __name__ == "__main__":
    main()
