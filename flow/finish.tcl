set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

read_db $build/7_eco.odb
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# FILLER CELLS
# Rows were filled before detailed routing. An empty site left now would be
# a gap in the wells, so it stops the run.
set spacers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr spacers }
}
if {$spacers == 0} { error "no filler cells in 7_eco.odb" }
check_placement

# DATABASE VIEWS
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/8_final.v

# GDS STREAM
# Cells, SRAMs and pads come from the kit's own GDS.
set gds $build/gds
file mkdir $gds
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
}
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_io/lef/sg13g2_io.lef]
set layouts [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit/sg13g2_io/gds/sg13g2_io.gds]
foreach sram [lsort -unique $masters] {
  lappend lefs $kit/sg13g2_sram/lef/$sram.lef
  lappend layouts $kit/sg13g2_sram/gds/$sram.gds
}
exec strm2gds $build/8_final.def $gds/core.gds --lefdef-no-implicit-lef \
  --lefdef-lefs=[join $lefs ,] --lefdef-lef-layouts=[join $layouts ,] \
  --lefdef-macro-resolution-mode=2 --lefdef-map=$tech/tech/sg13g2.map >@ stdout 2>@ stderr

# SEAL RING AND BOND PADS
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $tech
# The kit's seal ring cell lays its width along y: asked for 3,075 x 2,420
# it drew 2,420 x 3,075, across the east pads. The two are passed swapped,
# and the assembly stops unless the ring's outline is the die's.
set die [$block getDieArea]
exec klayout -n sg13g2 -zz -r $tech/tech/scripts/sealring.py -rd width=[um [$die dy]] \
  -rd height=[um [$die dx]] -rd output=$gds/sealring.gds >@ stdout 2>@ stderr
exec klayout -n sg13g2 -zz -r $tech/tech/scripts/bondpad.py -rd diameter=70.0 -rd shape=square \
  -rd output=$gds/bondpad.gds >@ stdout 2>@ stderr

# Each bond pad abuts the outer edge of its pad cell, centred on the pad pin.
set file [open $gds/bond_centres.txt w]
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} { continue }
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set gaps [list \
    [expr {[um [$box xMin]] - [um [$die xMin]]}] [expr {[um [$die xMax]] - [um [$box xMax]]}] \
    [expr {[um [$box yMin]] - [um [$die yMin]]}] [expr {[um [$die yMax]] - [um [$box yMax]]}]]
  set side [lsearch -exact $gaps [lindex [lsort -real $gaps] 0]]
  switch $side {
    0 { set x [expr {[um [$box xMin]] - 35.0}] }
    1 { set x [expr {[um [$box xMax]] + 35.0}] }
    2 { set y [expr {[um [$box yMin]] - 35.0}] }
    3 { set y [expr {[um [$box yMax]] + 35.0}] }
  }
  puts $file [format "%.3f %.3f" $x $y]
}
close $file

# ASSEMBLY AND FRONT-END FILL
# The kit's Activ and GatPoly filler had not ended after half an hour on a
# die of this size, so those two layers are filled here in one pass. A 10 x
# 7.6 um tile holds two 4.0 um Activ squares and two 4.2 x 1.4 um GatPoly
# bars, spaced as the fill rules ask, wherever no cell sits.
set file [open $gds/assemble.py w]
puts $file {
import klayout.db as db

layout = db.Layout()
layout.read(core_gds)
top = layout.top_cell()
dbu = layout.dbu


def flat(path):
    other = db.Layout()
    other.read(path)
    cell = other.top_cell()
    cell.flatten(-1, True)
    return other, cell


other, cell = flat(sealring_gds)
ring = cell.dbbox()
if abs(ring.left) > 0.001 or abs(ring.bottom) > 0.001 or abs(ring.width() - float(die_width)) > 0.001 \
        or abs(ring.height() - float(die_height)) > 0.001:
    raise RuntimeError(f"seal ring outline {ring} is not the die, {die_width} x {die_height} um")
for index in other.layer_indexes():
    top.shapes(layout.layer(other.get_info(index))).insert(cell.shapes(index))

other, cell = flat(bondpad_gds)
with open(bond_centres) as file:
    centres = [[float(value) for value in line.split()] for line in file if line.strip()]
for x, y in centres:
    move = db.Trans(db.Vector(round(x / dbu), round(y / dbu)))
    for index in other.layer_indexes():
        top.shapes(layout.layer(other.get_info(index))).insert(cell.shapes(index), move)

outlines = db.Region()
for inst in top.each_inst():
    outlines.insert(inst.bbox())
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
bonds = db.Region(top.begin_shapes_rec(layout.layer(9, 0))).merged()
free = seal.holes().sized(round(-2.0 / dbu)) - outlines.merged().sized(round(1.5 / dbu))
free -= bonds.sized(round(5.0 / dbu))

tile = layout.create_cell("front_end_fill")
activ = layout.layer(1, 22)
poly = layout.layer(5, 22)
for x in (0.5, 5.5):
    tile.shapes(activ).insert(db.DBox(x, 0.5, x + 4.0, 4.5))
for x in (0.4, 5.4):
    tile.shapes(poly).insert(db.DBox(x, 5.6, x + 4.2, 7.0))
top.fill_region(free, tile.cell_index(), db.Box(0, 0, round(10.0 / dbu), round(7.6 / dbu)), db.Point(0, 0))
print(f"front-end fill over {free.area() * dbu * dbu / 1e6:.3f} mm2")
layout.write(output)
}
close $file
exec klayout -b -r $gds/assemble.py -rd core_gds=$gds/core.gds -rd sealring_gds=$gds/sealring.gds \
  -rd die_width=[um [$die dx]] -rd die_height=[um [$die dy]] \
  -rd bondpad_gds=$gds/bondpad.gds -rd bond_centres=$gds/bond_centres.txt \
  -rd output=$gds/assembled.gds >@ stdout 2>@ stderr

# METAL FILL
# The kit's filler for Metal1 to TopMetal2, which fills inside the seal ring.
exec klayout -n sg13g2 -zz -r $tech/tech/scripts/filler.py -rd output_file=$build/8_final.gds \
  -rd no_activ $gds/assembled.gds >@ stdout 2>@ stderr
