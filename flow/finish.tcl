set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

read_db $build/7_setup.odb
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# FILLER CELLS
# Rows were filled before detailed routing. An empty site left now would be
# a gap in the wells, so it stops the run.
set spacers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr spacers }
}
if {$spacers == 0} { error "no filler cells in 7_setup.odb" }
check_placement

# UNIQUE NAMES
# The delay cells that the tree and the ECO insert take numbered names from
# one counter and their nets from another, so a cell can share its name with
# a net. The netlist then declares a wire and an instance of one name, which
# Verilog readers refuse, and parasitics land on the wrong object (66 cells
# in runs/final4). Such a cell gets the suffix _cell.
set net_names {}
foreach net [$block getNets] { dict set net_names [$net getName] 1 }
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $net_names $name]} { continue }
  set new ${name}_cell
  if {[$block findInst $new] ne "NULL" || [dict exists $net_names $new] || ![$inst rename $new]} {
    error "cannot rename cell $name, whose name a net also has"
  }
  incr renamed
}
puts "Unique names: $renamed cells renamed that shared a name with a net"

# BOND PADS
# The flow platform's 70 um bond pad goes into the database, one on the outer
# edge of each pad cell, centred on it, and joined to the pad's net. Drawn in
# the GDS alone, a bond pad counts as the project's own, and the pad cells'
# short exit metal then breaks Pad.fR on every pad.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/bondpad_70x70.lef
set bond_master [[ord::get_db] findMaster bondpad_70x70]
set die [$block getDieArea]
set supplies {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set bonds 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} { continue }
  set box [$inst getBBox]
  set size [ord::microns_to_dbu 70.0]
  set x [expr {([$box xMin] + [$box xMax] - $size) / 2}]
  set y [expr {([$box yMin] + [$box yMax] - $size) / 2}]
  set gaps [list [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
    [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]]
  switch [lsearch -exact $gaps [lindex [lsort -integer $gaps] 0]] {
    0 { set x [expr {[$box xMin] - $size}] }
    1 { set x [$box xMax] }
    2 { set y [expr {[$box yMin] - $size}] }
    3 { set y [$box yMax] }
  }
  set iterm [$inst findITerm pad]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
  } elseif {[dict exists $supplies $master]} {
    set net [$block findNet [dict get $supplies $master]]
  } else {
    error "no net for the bond pad of [$inst getName]"
  }
  set bond [odb::dbInst_create $block $bond_master bond_[$inst getName]]
  $bond setLocation $x $y
  $bond setPlacementStatus FIRM
  $net setDoNotTouch 0
  [$bond findITerm pad] connect $net
  incr bonds
}
puts "Placed $bonds bond pads"

# DATABASE VIEWS
source [file dirname [info script]]/check_ties.tcl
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
lappend lefs $platform/lef/bondpad_70x70.lef
set layouts [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit/sg13g2_io/gds/sg13g2_io.gds \
  $platform/gds/bondpad_70x70.gds]
foreach sram [lsort -unique $masters] {
  lappend lefs $kit/sg13g2_sram/lef/$sram.lef
  lappend layouts $kit/sg13g2_sram/gds/$sram.gds
}
exec strm2gds $build/8_final.def $gds/core.gds --lefdef-no-implicit-lef \
  --lefdef-lefs=[join $lefs ,] --lefdef-lef-layouts=[join $layouts ,] \
  --lefdef-macro-resolution-mode=2 --lefdef-map=$tech/tech/sg13g2.map >@ stdout 2>@ stderr

# SEAL RING
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $tech
# The kit's seal ring cell lays its width along y: asked for 3,075 x 2,420
# it drew 2,420 x 3,075, across the east pads. The two are passed swapped,
# and the assembly stops unless the ring's outline is the die's.
exec klayout -n sg13g2 -zz -r $tech/tech/scripts/sealring.py -rd width=[um [$die dy]] \
  -rd height=[um [$die dx]] -rd output=$gds/sealring.gds >@ stdout 2>@ stderr

# ASSEMBLY AND FRONT-END FILL
# The kit's Activ and GatPoly filler had not ended after half an hour on a
# die of this size, so those two layers are filled here in one pass,
# wherever no cell sits. A 10 x 7.6 um tile holds two 4.0 x 3.6 um Activ
# squares and two 4.1 x 3.0 um GatPoly bars 0.4 um above them. The fill
# rules space GatPoly fill from drawn Activ and GatPoly only (GFil.d), and
# the bars stand 0.9 um apart (GFil.c asks 0.8). With 4.2 x 1.4 um bars the
# die held 13.7% GatPoly against the 15% of GFil.g.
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
    tile.shapes(activ).insert(db.DBox(x, 0.5, x + 4.0, 4.1))
for x in (0.45, 5.45):
    tile.shapes(poly).insert(db.DBox(x, 4.5, x + 4.1, 7.5))
top.fill_region(free, tile.cell_index(), db.Box(0, 0, round(10.0 / dbu), round(7.6 / dbu)), db.Point(0, 0))
print(f"front-end fill over {free.area() * dbu * dbu / 1e6:.3f} mm2")
layout.write(output)
}
close $file
exec klayout -b -r $gds/assemble.py -rd core_gds=$gds/core.gds -rd sealring_gds=$gds/sealring.gds \
  -rd die_width=[um [$die dx]] -rd die_height=[um [$die dy]] \
  -rd output=$gds/assembled.gds >@ stdout 2>@ stderr

# METAL FILL
# The kit's filler for Metal1 to TopMetal2, which fills inside the seal ring,
# and a second pass on Metal1 to Metal5 for the windows of the core that it
# leaves under the density rules.
exec klayout -n sg13g2 -zz -r $tech/tech/scripts/filler.py -rd output_file=$gds/filled.gds \
  -rd no_activ $gds/assembled.gds >@ stdout 2>@ stderr
exec klayout -b -r [file dirname [info script]]/metal_fill.py -rd input=$gds/filled.gds \
  -rd output=$build/8_final.gds >@ stdout 2>@ stderr
