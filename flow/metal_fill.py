# METAL FILL, SECOND PASS
# The kit's filler places 5 x 2 um squares on a coarse grid, which left
# Metal2 at 13.5% in 800 um windows of the core against the 25% of MnFil.h,
# and Metal2 at 33% of the die against the 35% of M2.j. This pass fills what
# is left on Metal1 to Metal5: the area 0.6 um clear of every shape of the
# layer (MFil.c asks 0.42 um), cut by a grid of 0.6 um lanes every 4.6 um so
# that no piece is wider than 5 um (MFil.a2) and pieces stand 0.6 um apart
# (MFil.b), with parts narrower than 1.0 um (MFil.a1) and notches under
# 0.5 um taken out. It keeps out of the pad ring, the bond pads and the seal
# ring, and out of the SRAMs on Metal1 to Metal4, which they use. Metal5
# crosses them. Every fill shape is rectilinear and on the 5 nm grid.
#
# klayout -b -r flow/metal_fill.py -rd input=IN.gds -rd output=OUT.gds

import klayout.db as db

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
SRAM_METALS = ("Metal1", "Metal2", "Metal3", "Metal4")
PIECE = 4.0
SPACE = 0.6
WIDTH = 1.0
NOTCH = 0.5
FILL_SPACE = 0.42
CUT = 0.6
GRID = 0.005

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def grid_boxes(found):
    step = um(GRID)
    boxes = db.Region()
    for polygon in found.each():
        box = polygon.bbox().enlarged(um(CUT), um(CUT))
        boxes.insert(db.Box(box.left // step * step, box.bottom // step * step,
                            -(-box.right // step) * step, -(-box.top // step) * step))
    return boxes


seal = layout.find_layer(39, 0)
if seal is None:
    raise RuntimeError("no seal ring in the input")
inside = db.Region(top.begin_shapes_rec(seal)).merged().holes().sized(um(-5.0))

pads = db.Region()
srams = db.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")):
        pads.insert(inst.bbox())
    elif name.startswith("RM_IHPSG13_"):
        srams.insert(inst.bbox())
if pads.is_empty() or srams.is_empty():
    raise RuntimeError("no pads or no SRAMs found in the input")
pads = pads.merged().sized(um(2.0))
srams = srams.merged().sized(um(1.0))

# Lanes that cut the free area into pieces.
bounds = top.dbbox()
lanes = db.Region()
x = bounds.left
while x < bounds.right:
    lanes.insert(db.DBox(x, bounds.bottom, x + SPACE, bounds.top).to_itype(dbu))
    x += PIECE + SPACE
y = bounds.bottom
while y < bounds.top:
    lanes.insert(db.DBox(bounds.left, y, bounds.right, y + SPACE).to_itype(dbu))
    y += PIECE + SPACE

for name, number in METALS.items():
    # Every shape of the layer: drawing, pins, fill and the rest.
    taken = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != 25:
            taken.insert(top.begin_shapes_rec(index))
    free = inside - pads - taken.merged().sized(um(SPACE))
    if name in SRAM_METALS:
        free -= srams
    # Opening drops parts under 1.0 um, closing fills notches under 0.5 um
    # (the extra rules ask 0.42 um), and a second opening drops what the
    # closing's clip to the free area left too thin.
    pieces = free - lanes
    fill = pieces.sized(um(-WIDTH / 2.0)).sized(um(WIDTH / 2.0))
    fill = fill.sized(um(NOTCH / 2.0)).sized(um(-NOTCH / 2.0)) & pieces
    fill = fill.sized(um(-WIDTH / 2.0)).sized(um(WIDTH / 2.0))
    # Square sizing leaves necks where two parts meet corner to corner,
    # 0.42 um wide across the diagonal (MnFil.a1 of the extra rules, 1,685
    # markers on Metal2 in the first full run), and corner gaps under
    # 0.42 um (MnFil.b). The markers of the same checks, Euclidean, are cut
    # out and the pieces opened again, and pieces that still carry one after
    # four rounds are dropped whole. A marker is slanted, so it is cut as its
    # bounding box widened by 0.6 um and rounded out to the 5 nm grid. Cutting
    # along the marker itself left 4,253 vertices off the grid on Metal2 to
    # Metal5.
    def markers(shapes):
        found = shapes.width_check(um(WIDTH), False, db.Metrics.Euclidian).polygons(1)
        found += shapes.space_check(um(FILL_SPACE), False, db.Metrics.Euclidian).polygons(1)
        found += shapes.notch_check(um(FILL_SPACE), False, db.Metrics.Euclidian).polygons(1)
        return found
    rounds = []
    for _ in range(4):
        bad = markers(fill)
        rounds.append(bad.count())
        if bad.is_empty():
            break
        fill = (fill - grid_boxes(bad)).sized(um(-WIDTH / 2.0)).sized(um(WIDTH / 2.0))
    fill = fill.not_interacting(markers(fill).sized(um(0.01)))
    left = markers(fill).count()
    if left:
        raise RuntimeError(f"{name}: {left} places still under MnFil.a1 or MnFil.b")
    off_grid = fill.grid_check(um(GRID), um(GRID)).count()
    slanted = fill.non_rectilinear().count()
    if off_grid or slanted:
        raise RuntimeError(f"{name}: {off_grid} vertices off the 5 nm grid, {slanted} pieces not rectilinear")

    top.shapes(layout.layer(number, 22)).insert(fill)
    print(f"{name}: {fill.count()} fill pieces, {fill.area() * dbu * dbu / 1e6:.3f} mm2,"
          f" of {free.area() * dbu * dbu / 1e6:.3f} mm2 free, markers by round {rounds}")

layout.write(output)
