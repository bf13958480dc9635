#!/usr/bin/env python3
"""Fit wire capacitance per routing layer to an extracted routed design.

Reads the routed DEF (wire length of each net on each layer) and the SPEF
that extraction wrote from the same database (total capacitance of each
net), and solves, by least squares over nets of at least 20 um,

    C(net) = sum over layers of c(layer) * length(net, layer) + c_pin * pins

The per-layer figures c(layer), in fF/um, are what flow/layers.tcl sets with
set_layer_rc -capacitance (in pF/um). The table after them compares the
extracted capacitance with the prediction of the fitted figures, by net
length.

Usage: scripts/fit_layer_rc.py ROUTED.def NOMINAL.spef
"""

import collections
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SEGMENT = re.compile(
    r"(?:ROUTED|NEW)\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)"
    r"\s*(\(\s*(\*|-?\d+)\s+(\*|-?\d+)[^)]*\))?")


def read_def(path):
    """Wire length per layer (um) and pin count of each routed net."""
    nets = {}
    units = None
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)", statement)
            if match:
                lengths = collections.Counter()
                for segment in SEGMENT.finditer(statement):
                    layer, x1, y1, end, x2, y2 = segment.groups()
                    if not end:
                        continue
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    lengths[layer] += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
                head = statement.split("+")[0]
                pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))
                nets[match.group(1).replace("\\", "")] = (lengths, pins)
            statement = ""
    if units is None or not nets:
        sys.exit(f"fit_layer_rc: no units or no nets read from {path}")
    return {name: ({layer: length / units for layer, length in lengths.items()}, pins)
            for name, (lengths, pins) in nets.items()}


def read_spef(path):
    """Total capacitance (fF) of each net."""
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit]
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                caps[names.get(fields[1], fields[1]).replace("\\", "")] = float(fields[2])
    if scale is None or not caps:
        sys.exit(f"fit_layer_rc: no unit or no nets read from {path}")
    return {name: cap * scale for name, cap in caps.items()}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    nets = read_def(sys.argv[1])
    caps = read_spef(sys.argv[2])
    rows = []
    measured = []
    for name, (lengths, pins) in nets.items():
        if name not in caps or sum(lengths.values()) < 20.0:
            continue
        rows.append([lengths.get(layer, 0.0) for layer in LAYERS] + [pins])
        measured.append(caps[name])
    if len(rows) < 1000:
        sys.exit(f"fit_layer_rc: only {len(rows)} nets found in both files")
    rows = numpy.array(rows)
    measured = numpy.array(measured)
    fit = numpy.linalg.lstsq(rows, measured, rcond=None)[0]
    print(f"Nets fitted: {len(measured)}")
    for layer, value in zip(LAYERS + ["per pin (fF)"], fit):
        print(f"  {layer:14s} {value:8.4f} fF/um")
    predicted = rows[:, :len(LAYERS)] @ fit[:len(LAYERS)]
    total = rows[:, :len(LAYERS)].sum(axis=1)
    print("Extracted over predicted capacitance, by net length:")
    for low, high in ((20, 100), (100, 300), (300, 700), (700, 100000)):
        chosen = (total >= low) & (total < high)
        if chosen.sum() == 0:
            continue
        ratio = measured[chosen] / predicted[chosen]
        print(f"  {low:5d} to {high:6d} um: {chosen.sum():6d} nets, median {numpy.median(ratio):.2f},"
              f" 90th percentile {numpy.percentile(ratio, 90):.2f}")


if __name__ == "__main__":
    main()
