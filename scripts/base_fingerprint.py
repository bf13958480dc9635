#!/usr/bin/env python3
"""Fingerprint of the base layers of a final layout, by content.

The instance section hashes every instance's name, master, place,
orientation and status from the database listing of base_fingerprint.tcl.
Each GDS layer that is not a metal or via layer of the kit's stream map
gets a hash over every cell that holds shapes on it: the cell's own shapes
and its placements of such cells, sorted, so that record order and the
writer's date stamps do not count.
"""
import argparse
import hashlib
import os
import re
import sys

import klayout.db as db


def metal_layers(stream_map):
    numbers = set()
    with open(stream_map) as file:
        for line in file:
            words = line.split()
            if len(words) >= 4 and not line.startswith("#") and re.fullmatch(r"(Metal\d|Via\d|TopMetal\d|TopVia\d)", words[0]):
                numbers.add(int(words[2]))
    if not numbers:
        sys.exit(f"base_fingerprint: no metal or via layer in {stream_map}")
    return numbers


def shape_text(shape):
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_edge() or shape.is_edge_pair() or shape.is_point():
        return f"other {shape}"
    sys.exit(f"base_fingerprint: a shape of a kind this script cannot read: {shape}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("listing", help="instance listing written by scripts/base_fingerprint.tcl")
    parser.add_argument("gds")
    arguments = parser.parse_args()
    stream_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    metals = metal_layers(stream_map)

    with open(arguments.listing) as file:
        lines = file.read().splitlines()
    instances = [line for line in lines if line.startswith("inst ")]
    if not instances:
        sys.exit(f"base_fingerprint: no instance in {arguments.listing}")
    for line in lines:
        if not line.startswith("inst "):
            print(line)
    print(f"instances {len(instances)} {hashlib.sha256(chr(10).join(instances).encode()).hexdigest()}")

    layout = db.Layout()
    layout.read(arguments.gds)
    if len(layout.top_cells()) != 1:
        sys.exit(f"base_fingerprint: {arguments.gds} has {len(layout.top_cells())} top cells")
    base = 0
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        if info.layer in metals:
            continue
        base += 1
        digest = hashlib.sha256()
        cells = 0
        shapes = 0
        for cell in sorted(layout.each_cell(), key=lambda c: c.name):
            if cell.bbox_per_layer(index).empty():
                continue
            cells += 1
            own = sorted(shape_text(shape) for shape in cell.shapes(index).each())
            placed = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.na} {inst.nb} {inst.a} {inst.b}"
                            for inst in cell.each_inst()
                            if not layout.cell(inst.cell_index).bbox_per_layer(index).empty())
            shapes += len(own)
            digest.update(f"cell {cell.name}\n".encode())
            digest.update("\n".join(own + placed).encode())
        print(f"layer {info.layer}/{info.datatype} cells {cells} shapes {shapes} {digest.hexdigest()}")
    if base == 0:
        sys.exit(f"base_fingerprint: no base layer in {arguments.gds}")


if __name__ == "__main__":
    main()
