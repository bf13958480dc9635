set flow [file dirname [info script]]
source $flow/common.tcl

set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "$build/8_final.odb"}]
set eco_base [expr {[info exists ::env(ECO_BASE)] && $::env(ECO_BASE) ne "" ? $::env(ECO_BASE) : $eco_in}]
set eco_list [expr {[info exists ::env(ECO_LIST)] ? $::env(ECO_LIST) : ""}]
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "$build/eco_metal"}]

# The released database and GDS are never written over.
foreach database [list $eco_in $eco_base] {
  if {[file normalize [file dirname $database]] eq [file normalize $out]} {
    error "ECO: $out holds $database, give the ECO a folder of its own"
  }
}
file mkdir $out

# CHANGE LIST
set changes {}
if {$eco_list ne ""} {
  set counts {cell 5 net 2 connect 3 disconnect 3 move 4}
  set file [open $eco_list]
  set number 0
  foreach line [split [read $file] "\n"] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {[llength $words] == 0} { continue }
    set command [lindex $words 0]
    if {![dict exists $counts $command]} { error "ECO: $eco_list line $number: unknown change $command" }
    if {[llength $words] != [dict get $counts $command]} {
      error "ECO: $eco_list line $number: $command takes [expr {[dict get $counts $command] - 1}] words"
    }
    lappend changes [list $number {*}$words]
  }
  close $file
  if {[lsearch -index 1 -not -all $changes cell] eq ""} { error "ECO: $eco_list changes nothing" }
}
proc fail {number message} {
  error "ECO: $::eco_list line $number: $message"
}

read_db $eco_in
source $flow/layers.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# BASE LAYERS
# Every cell keeps its master, place and orientation. The cells are compared
# with the base database, which is the input unless an earlier metal ECO
# made the input, so that metal revisions never drift from the release.
proc cell_places {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc compare_cells {when} {
  set current [cell_places $::block]
  set differences {}
  dict for {name entry} $current {
    if {![dict exists $::base_cells $name]} {
      lappend differences "$name ([lindex $entry 0]) added"
      continue
    }
    lassign [dict get $::base_cells $name] master x y orient
    lassign $entry new_master new_x new_y new_orient
    if {$master ne $new_master} { lappend differences "$name changed from $master to $new_master" }
    if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
      lappend differences "$name moved from ([um $x], [um $y]) $orient to ([um $new_x], [um $new_y]) $new_orient"
    }
  }
  dict for {name entry} $::base_cells {
    if {![dict exists $current $name]} { lappend differences "$name ([lindex $entry 0]) removed" }
  }
  foreach difference [lrange $differences 0 19] { puts "ECO: $difference" }
  if {[llength $differences] > 0} {
    error "ECO: cells differ from the base layers of $::eco_base $when, [llength $differences] in all"
  }
  puts "ECO: the [dict size $current] cells stand as in $::eco_base $when"
}

if {[file normalize $eco_base] eq [file normalize $eco_in]} {
  set base_cells [cell_places $block]
} else {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $eco_base
  set base_cells [cell_places [[$base_db getChip] getBlock]]
  odb::dbDatabase_destroy $base_db
  compare_cells "in the input"
}

# SPARES AND REVISION BITS
# The list of spares and metal revision cells, with their places and the
# nets on their outputs, is what a change list is written from. A spare's
# inputs are listed too, with the tie net that a move line takes them from.
set listed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || [string match *u_metal_bit.u_tie_* $name]} { dict set listed $name $inst }
}
set file [open $out/cells.txt w]
foreach name [lsort [dict keys $listed]] {
  set inst [dict get $listed $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && ![string match spare_* $name]} { continue }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set net [$iterm getNet]
    lappend nets [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]
  }
  lassign [$inst getLocation] x y
  puts $file "$name [[$inst getMaster] getName] [um $x] [um $y] [join $nets { }]"
}
close $file
puts "ECO: [dict size $listed] spares and revision cells listed in $out/cells.txt"
if {$eco_list eq ""} {
  puts "ECO: no change list, nothing changed"
  exit
}

# CELLS OF THE LIST
# The list names each cell whose pins it changes, with the master and place
# it was written for. A cell that is missing or elsewhere would need a new
# or moved instance, which a metal-only change cannot make.
set declared {}
foreach change $changes {
  set words [lassign $change number command]
  if {$command ne "cell"} { continue }
  lassign $words name master x y
  if {![string is double -strict $x] || ![string is double -strict $y]} { fail $number "the place of $name is not in um" }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail $number "the list would add $name ($master), which is not in the database" }
  if {[[$inst getMaster] getName] ne $master} {
    fail $number "the list would change $name from [[$inst getMaster] getName] to $master"
  }
  lassign [$inst getLocation] at_x at_y
  if {round($x * $dbu) != $at_x || round($y * $dbu) != $at_y} {
    fail $number "the list would move $name from ([um $at_x], [um $at_y]) to ($x, $y)"
  }
  dict set declared $name $inst
}

proc find_pin {number path} {
  set slash [string last / $path]
  set name [string range $path 0 [expr {$slash - 1}]]
  if {$slash < 0 || ![dict exists $::declared $name]} { fail $number "$path is not a pin of a cell named by a cell line" }
  set iterm [[dict get $::declared $name] findITerm [string range $path [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { fail $number "$name has no pin [string range $path [expr {$slash + 1}] end]" }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { fail $number "$path is a supply pin" }
  return $iterm
}
proc find_net {number name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { fail $number "no net $name" }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { fail $number "$name is a supply net" }
  return $net
}
proc net_of {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Cells and nets held dont-touch by the flow are let go for the edit and
# held again before the database is written.
set held {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}
set touched {}
proc touch {net} { dict set ::touched [$net getName] $net }

# EDITS
set antennas_before [check_antennas]
global_route -start_incremental
foreach change $changes {
  set words [lassign $change number command]
  switch $command {
    cell {
      continue
    }
    net {
      set name [lindex $words 0]
      if {[$block findNet $name] ne "NULL"} { fail $number "net $name exists already" }
      touch [odb::dbNet_create $block $name]
    }
    connect {
      lassign $words path name
      set iterm [find_pin $number $path]
      set net [find_net $number $name]
      if {[net_of $iterm] ne ""} { fail $number "$path is on [net_of $iterm], so it is moved and not connected" }
      release [$iterm getInst]
      release $net
      $iterm connect $net
      touch $net
    }
    disconnect {
      lassign $words path name
      set iterm [find_pin $number $path]
      set net [find_net $number $name]
      if {[net_of $iterm] ne $name} { fail $number "$path is on [net_of $iterm], not on $name" }
      release [$iterm getInst]
      release $net
      $iterm disconnect
      touch $net
    }
    move {
      lassign $words path from to
      set iterm [find_pin $number $path]
      set from_net [find_net $number $from]
      set to_net [find_net $number $to]
      if {[net_of $iterm] ne $from} { fail $number "$path is on [net_of $iterm], not on $from" }
      release [$iterm getInst]
      release $from_net
      release $to_net
      $iterm disconnect
      $iterm connect $to_net
      touch $from_net
      touch $to_net
    }
  }
  puts "ECO: line $number, $command [join $words]"
}
compare_cells "after the edits"

# NETS OF THE LIST
# Every touched net keeps one driver for its loads. A net left without pins
# is removed, so that the global router never meets it.
set emptied {}
dict for {name net} $touched {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers [$bterm getName] } else { incr loads }
  }
  if {[llength $drivers] > 1} { error "ECO: net $name has [llength $drivers] drivers, [join $drivers {, }]" }
  if {[llength $drivers] == 0 && $loads > 0} { error "ECO: net $name has $loads loads and no driver" }
  if {[llength $drivers] == 0} {
    lappend emptied $name
  } elseif {$loads == 0} {
    puts "ECO: net $name drives nothing"
  }
}

# ROUTING
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach name $emptied {
  set net [dict get $touched $name]
  set held [lsearch -all -inline -not -exact $held $net]
  odb::dbNet_destroy $net
  dict unset touched $name
  puts "ECO: net $name has no pins left and is removed"
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1

# ROUTING CHECKS
# Antennas are repaired with a spare diode named in the list, never with a
# new diode. A touched net in violation stops the stage and names the net.
set file [open $out/drc.rpt]
set report [read $file]
close $file
set markers [regexp -all -line {^\s*violation type} $report]
if {$markers == 0 && [string trim $report] ne ""} { error "ECO: $out/drc.rpt holds markers in a form this stage cannot count" }
set antenna_nets {}
dict for {name net} $touched {
  if {[check_antennas -net $name] > 0} { lappend antenna_nets $name }
}

# Each check_antennas call rewrites the report file named by the one before,
# so the whole-design check that keeps its report runs last.
set antennas_after [check_antennas -report_file $out/antenna.txt]
puts "ECO: $markers router markers, antenna violations on $antennas_before nets before and $antennas_after after"
if {$markers > 0 || [llength $antenna_nets] > 0 || $antennas_after > $antennas_before} {
  write_db $out/failed.odb
  foreach name $antenna_nets { puts "ECO: $name breaks the antenna rule, connect a free spare diode to it in the list" }
  error "ECO: routing left $markers markers and [llength $antenna_nets] touched nets over the antenna rule,\
 see $out/drc.rpt and $out/antenna.txt"
}
compare_cells "after routing"

# DATABASE VIEWS
foreach object $held { $object setDoNotTouch 1 }
write_db $out/8_final.odb
write_def $out/8_final.def
write_verilog $out/8_final.v

# GDS STREAM
# The same commands as in flow/finish.tcl. Its front-end fill is on the base
# layers but exists only in the GDS, where no database compare sees it, so
# the assembly below must stay equal to the one in finish.tcl.
set gds $out/gds
file mkdir $gds
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
}
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_io/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef]
set layouts [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit/sg13g2_io/gds/sg13g2_io.gds \
  $platform/gds/bondpad_70x70.gds]
foreach sram [lsort -unique $masters] {
  lappend lefs $kit/sg13g2_sram/lef/$sram.lef
  lappend layouts $kit/sg13g2_sram/gds/$sram.gds
}
exec strm2gds $out/8_final.def $gds/core.gds --lefdef-no-implicit-lef \
  --lefdef-lefs=[join $lefs ,] --lefdef-lef-layouts=[join $layouts ,] \
  --lefdef-macro-resolution-mode=2 --lefdef-map=$tech/tech/sg13g2.map >@ stdout 2>@ stderr

# SEAL RING
# Width and height are passed swapped, as in finish.tcl.
set die [$block getDieArea]
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $tech
exec klayout -n sg13g2 -zz -r $tech/tech/scripts/sealring.py -rd width=[um [$die dy]] \
  -rd height=[um [$die dx]] -rd output=$gds/sealring.gds >@ stdout 2>@ stderr

# ASSEMBLY AND FRONT-END FILL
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
exec klayout -n sg13g2 -zz -r $tech/tech/scripts/filler.py -rd output_file=$gds/filled.gds \
  -rd no_activ $gds/assembled.gds >@ stdout 2>@ stderr
exec klayout -b -r $flow/metal_fill.py -rd input=$gds/filled.gds \
  -rd output=$out/8_final.gds >@ stdout 2>@ stderr
puts "ECO: [llength [lsearch -all -index 1 -not $changes cell]] changes on [dict size $touched] nets, written to $out"
