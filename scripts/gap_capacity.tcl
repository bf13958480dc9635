set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow [file join [file dirname [info script]] .. flow]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set feeds [expr {[info exists ::env(FEEDS)] ? $::env(FEEDS) : {macro_feed21 macro_feed22}}]
set reroute [expr {[info exists ::env(REROUTE)] && $::env(REROUTE)}]

# DESIGN
# Liberty and constraints are read only for a new global route, which takes
# its clock nets from timing.
if {$reroute} {
  define_corners slow fast
  foreach {corner cells pads memories} {
    slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
  } {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
    foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$memories.lib
    }
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# GLOBAL ROUTE AGAIN
# The flow's settings (flow/layers.tcl and flow/route.tcl), with the pad
# nets kept special as in the route stage. CLOCK_LAYERS and ADJUST_M4 change
# one setting for a trial.
if {$reroute} {
  source $flow/layers.tcl
  set ::clock_tree_built 1
  set ::env(SCAN_EN_FREE) 1
  read_sdc $flow/constraints/func.sdc
  foreach bterm [$block getBTerms] { [$bterm getNet] setSpecial }
  if {[info exists ::env(CLOCK_LAYERS)]} {
    set_routing_layers -signal Metal2-TopMetal1 -clock $::env(CLOCK_LAYERS)
    puts "Trial: clock nets on $::env(CLOCK_LAYERS)"
  }
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
  if {[info exists ::env(ADJUST_M4)]} {
    set_global_routing_layer_adjustment Metal4 $::env(ADJUST_M4)
    puts "Trial: Metal4 adjustment $::env(ADJUST_M4)"
  }
  pin_access
  global_route -congestion_iterations 100 -allow_congestion -verbose
}

# THE GAP
# Between state bank B and the west end of the record buffer, where the two
# macros overlap in y.
proc macro_box {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
  }
  error "no macro $pattern"
}
set record [macro_box *u_tone_rec*]
set bank [macro_box *u_state_b*]
set record_box [$record getBBox]
set bank_box [$bank getBBox]
set gap_x0 [$bank_box xMax]
set gap_x1 [$record_box xMin]
set gap_y0 [expr {max([$bank_box yMin], [$record_box yMin])}]
set gap_y1 [expr {min([$bank_box yMax], [$record_box yMax])}]
puts [format "Record buffer %s (%s): (%.2f, %.2f) to (%.2f, %.2f)" [$record getName] [[$record getMaster] getName] \
  [um [$record_box xMin]] [um [$record_box yMin]] [um [$record_box xMax]] [um [$record_box yMax]]]
puts [format "State bank B %s (%s): (%.2f, %.2f) to (%.2f, %.2f)" [$bank getName] [[$bank getMaster] getName] \
  [um [$bank_box xMin]] [um [$bank_box yMin]] [um [$bank_box xMax]] [um [$bank_box yMax]]]
puts [format "Gap: x %.2f to %.2f (%.2f um), y %.2f to %.2f" [um $gap_x0] [um $gap_x1] [um [expr {$gap_x1 - $gap_x0}]] \
  [um $gap_y0] [um $gap_y1]]

set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "no gcell grid in $::env(DATABASE): global route has not run on it" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tile [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
# The cut runs along the gcell boundary nearest the middle of the gap.
set cut [expr {round(($gap_y0 + $gap_y1) / 2.0 / $tile) * $tile}]
puts [format "GCells %.1f um; cut across the gap at y %.1f um" [um $tile] [um $cut]]

# GCELL CAPACITY AND USAGE
# The router stores per gcell the layer's track count and its usage, which
# counts the tracks taken by obstructions and adjustments as well as wires.
set window_x0 [expr {$gap_x0 - 2 * $tile}]
set window_x1 [expr {$gap_x1 + 2 * $tile}]
set window_y0 [expr {$cut - 12 * $tile}]
set window_y1 [expr {$cut + 6 * $tile}]
set columns {}
for {set i [$grid getXIdx $window_x0]} {$i <= [$grid getXIdx $window_x1]} {incr i} { lappend columns $i }
set rows {}
for {set j [$grid getYIdx $window_y1]} {$j >= [$grid getYIdx $window_y0]} {incr j -1} { lappend rows $j }
foreach name {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer [$tech findLayer $name]
  puts "$name [string tolower [$layer getDirection]], usage/capacity per gcell (columns from x [format %.1f [um [lindex $grid_x [lindex $columns 0]]]] um):"
  puts [format "  %-8s %s" "y um" [join [lmap c $columns {format %7.1f [um [lindex $grid_x $c]]}] ""]]
  foreach j $rows {
    set cells [lmap c $columns {format %7s "[expr {int([$grid getUsage $layer $c $j])}]/[expr {int([$grid getCapacity $layer $c $j])}]"}]
    puts [format "  %-8.1f %s" [um [lindex $grid_y $j]] [join $cells ""]]
  }
}

# NETS ACROSS THE CUT, FROM THE GUIDES
# A guide on a vertical layer that spans the cut inside the gap is a net
# crossing it there.
set crossing {}
set near {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  foreach guide [$net getGuides] {
    set r [$guide getBox]
    if {[$r xMax] <= $gap_x0 - $tile || [$r xMin] >= $gap_x1 + $tile} { continue }
    if {[$r yMax] <= $window_y0 || [$r yMin] >= $window_y1} { continue }
    dict set near [$net getName] $net
    set layer [$guide getLayer]
    if {[$layer getDirection] ne "VERTICAL"} { continue }
    if {[$r yMin] < $cut && [$r yMax] > $cut && [$r xMax] > $gap_x0 && [$r xMin] < $gap_x1} {
      dict set crossing "[$layer getName] $kind" [$net getName] 1
    }
  }
}
puts "Nets whose guides cross the cut inside the gap:"
foreach key [lsort [dict keys $crossing]] {
  set names [dict keys [dict get $crossing $key]]
  puts [format "  %-18s %4d" $key [llength $names]]
  if {[string match "* clock" $key]} { foreach name $names { puts "      $name" } }
}

# NETS ACROSS THE CUT, FROM THE WIRES
# On a routed database, the vertical wire segments of the same nets that
# cross the cut inside the gap.
proc wire_crossings {wire} {
  set found {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$iterator getNextShape $shape]} {
      set point [$shape cget -point]
      set nx [$point getX]
      set ny [$point getY]
      if {$nx == $x && $ny != $y && min($y, $ny) < $::cut && max($y, $ny) > $::cut && $x > $::gap_x0 && $x < $::gap_x1} {
        dict set found [[$shape cget -layer] getName] 1
      }
      set x $nx
      set y $ny
    }
  }
  return [dict keys $found]
}
set routed {}
dict for {name net} $near {
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  foreach layer [wire_crossings $wire] { dict lappend routed "$layer $kind" $name }
}
if {[dict size $routed] > 0} {
  puts "Nets whose wires cross the cut inside the gap:"
  foreach key [lsort [dict keys $routed]] {
    puts [format "  %-18s %4d" $key [llength [dict get $routed $key]]]
    if {[string match "* clock" $key]} { foreach name [dict get $routed $key] { puts "      $name" } }
  }
}

# TRACKS ACROSS THE CUT
# Tracks of each vertical layer inside the gap, and those that a supply
# strap or a macro shape covers at the cut.
proc covered {layer x} {
  foreach shape $::blockers {
    lassign $shape name x0 y0 x1 y1
    if {$name eq $layer && $x >= $x0 && $x <= $x1 && $::cut >= $y0 && $::cut <= $y1} { return 1 }
  }
  return 0
}
# A master's box in block coordinates.
proc placed_box {transform box} {
  set lower [odb::new_Point [$box xMin] [$box yMin]]
  set upper [odb::new_Point [$box xMax] [$box yMax]]
  $transform apply $lower
  $transform apply $upper
  return [list [expr {min([$lower getX], [$upper getX])}] [expr {min([$lower getY], [$upper getY])}] \
    [expr {max([$lower getX], [$upper getX])}] [expr {max([$lower getY], [$upper getY])}]]
}

set blockers {}
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      if {[$box xMax] < $window_x0 || [$box xMin] > $window_x1 || [$box yMax] < $window_y0 || [$box yMin] > $window_y1} { continue }
      set layer [[$box getTechLayer] getName]
      lappend blockers [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict set straps "$layer [$net getName] [format "x %.2f to %.2f" [um [$box xMin]] [um [$box xMax]]]" \
        [format "y %.1f to %.1f" [um [$box yMin]] [um [$box yMax]]]
    }
  }
}
foreach inst [list $record $bank] {
  set transform [$inst getTransform]
  foreach box [[$inst getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} { continue }
    lappend blockers [list [$layer getName] {*}[placed_box $transform $box]]
  }
}
puts "Supply shapes in the window around the gap:"
foreach key [lsort [dict keys $straps]] { puts "  $key, [dict get $straps $key]" }
puts "Tracks across the cut inside the gap:"
foreach name {Metal2 Metal4 TopMetal1} {
  set layer [$tech findLayer $name]
  set track_grid [$block findTrackGrid $layer]
  set total 0
  set blocked 0
  foreach x [$track_grid getGridX] {
    if {$x <= $gap_x0 || $x >= $gap_x1} { continue }
    incr total
    if {[covered $name $x]} { incr blocked }
  }
  puts [format "  %-10s %3d tracks, %3d under a supply strap or macro shape, %3d free" $name $total $blocked [expr {$total - $blocked}]]
}

# MACRO OBSTRUCTIONS
# How close each layer's obstruction comes to the macro edge that faces the gap.
foreach {inst side} [list $record west $bank east] {
  set transform [$inst getTransform]
  set box [$inst getBBox]
  set reach {}
  foreach obs [[$inst getMaster] getObstructions] {
    set layer [$obs getTechLayer]
    if {$layer eq "NULL"} { continue }
    lassign [placed_box $transform $obs] x0 y0 x1 y1
    set edge [expr {$side eq "west" ? $x0 - [$box xMin] : [$box xMax] - $x1}]
    set name [$layer getName]
    if {![dict exists $reach $name] || $edge < [dict get $reach $name]} { dict set reach $name $edge }
  }
  puts "[[$inst getMaster] getName] obstructions, distance from the $side edge (um):"
  foreach name [lsort [dict keys $reach]] { puts [format "  %-10s %.2f" $name [um [dict get $reach $name]]] }
}

# KEEP-OUTS
foreach blockage [$block getBlockages] {
  set r [$blockage getBBox]
  if {[$r xMax] < $window_x0 || [$r xMin] > $window_x1 || [$r yMax] < $window_y0 || [$r yMin] > $window_y1} { continue }
  puts [format "Placement blockage (soft %d): (%.2f, %.2f) to (%.2f, %.2f)" [$blockage isSoft] \
    [um [$r xMin]] [um [$r yMin]] [um [$r xMax]] [um [$r yMax]]]
}
set obstructions 0
foreach obstruction [$block getObstructions] {
  set r [$obstruction getBBox]
  if {[$r xMax] < $window_x0 || [$r xMin] > $window_x1 || [$r yMax] < $window_y0 || [$r yMin] > $window_y1} { continue }
  incr obstructions
  puts [format "Routing obstruction on %s: (%.2f, %.2f) to (%.2f, %.2f)" [[$r getTechLayer] getName] \
    [um [$r xMin]] [um [$r yMin]] [um [$r xMax]] [um [$r yMax]]]
}
puts "Routing obstructions in the window: $obstructions of [llength [$block getObstructions]] in the block"
foreach inst [list $record $bank] { puts "Halo of [$inst getName]: [$inst getHalo]" }

# THE FEEDS' INPUT NETS
foreach feed $feeds {
  set inst [$block findInst $feed]
  if {$inst eq "NULL"} { error "no $feed in $::env(DATABASE)" }
  set net [[$inst findITerm A] getNet]
  set length 0.0
  set xs {}
  set ys {}
  foreach guide [$net getGuides] {
    set r [$guide getBox]
    set span [expr {max([$r dx], [$r dy]) - $tile}]
    if {$span > 0} { set length [expr {$length + [um $span]}] }
    lappend xs [$r xMin] [$r xMax]
    lappend ys [$r yMin] [$r yMax]
  }
  set rule [$net getNonDefaultRule]
  puts [format "%s input %s: %d guides, %.0f um, guides from (%.1f, %.1f) to (%.1f, %.1f), rule %s" $feed [$net getName] \
    [llength [$net getGuides]] $length [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::min {*}$ys]] \
    [um [tcl::mathfunc::max {*}$xs]] [um [tcl::mathfunc::max {*}$ys]] [expr {$rule eq "NULL" ? "default" : [$rule getName]}]]
}
# CLOCK DETOURS
# Clock nets whose guides run more than 200 um past the half-perimeter of
# their pins, over the whole block.
set detours {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} { continue }
  set guides [$net getGuides]
  if {[llength $guides] == 0} { continue }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { continue }
  set box [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set length 0.0
  foreach guide $guides {
    set r [$guide getBox]
    set span [expr {max([$r dx], [$r dy]) - $tile}]
    if {$span > 0} { set length [expr {$length + [um $span]}] }
  }
  if {$length > $box + 200.0} { lappend detours [list [$net getName] $box $length] }
}
puts "Clock nets with guides over 200 um past their pins' half-perimeter: [llength $detours]"
foreach entry [lsort -real -decreasing -index 2 $detours] {
  lassign $entry name box length
  puts [format "  %-70s box %6.0f um, guides %6.0f um" $name $box $length]
}

set rules [llength [$block getNonDefaultRules]]
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} { incr ruled }
}
puts "Non-default rules in the block: $rules; clock nets with one: $ruled"
