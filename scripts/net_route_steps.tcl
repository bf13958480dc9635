set build $::env(BUILD)
set feeds [expr {[info exists ::env(FEEDS)] ? $::env(FEEDS) : {macro_feed21 macro_feed22}}]
set steps [expr {[info exists ::env(STEPS)] ? $::env(STEPS) : {
  tree 5_cts.odb
  global_route 6_grt.odb
  detailed_route 6_route.odb
  eco_round1 eco/round1.odb
  eco_round2 eco/round2.odb
  eco_round3 eco/round3.odb
  eco_round4 eco/round4.odb
  eco_round5 eco/round5.odb
  eco 7_eco.odb
  setup_eco 7_setup.odb
  final 8_final.odb
}}]
# A detour shorter than one gcell is the router reaching a pin, not a detour.
set slack_um 7.2

proc um {value} { return [expr {double($value) / $::dbu}] }

# Wire length per layer, from the path points of the net's wire.
proc wire_layers {wire} {
  set lengths {}
  set points {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    lappend points $x $y
    while {[$iterator getNextShape $shape]} {
      set point [$shape cget -point]
      set nx [$point getX]
      set ny [$point getY]
      set step [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$step > 0} {
        dict incr lengths [[$shape cget -layer] getName] $step
        lappend points $nx $ny
      }
      set x $nx
      set y $ny
    }
  }
  return [list $lengths $points]
}

proc extent {points} {
  set xs {}
  set ys {}
  foreach {x y} $points { lappend xs $x; lappend ys $y }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Largest distance by which a box reaches past the pins' bounding box.
proc excursion {box pins} {
  lassign $box x0 y0 x1 y1
  lassign $pins p0 q0 p1 q1
  return [um [tcl::mathfunc::max 0 [expr {$p0 - $x0}] [expr {$q0 - $y0}] [expr {$x1 - $p1}] [expr {$y1 - $q1}]]]
}

puts [format "%-15s %-13s %-9s %-22s %-22s %7s %6s %8s %8s %8s %s" step feed driver "driver (um)" "feed pin (um)" "bbox" guides "guide um" "leaves" "wire um" "wire by layer (um)"]
foreach {step file} $steps {
  set path $build/$file
  if {![file exists $path]} { error "no database $path" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set ::dbu [[$db getTech] getDbUnitsPerMicron]
  foreach feed $feeds {
    set inst [$block findInst $feed]
    if {$inst eq "NULL"} { error "$feed not in $path" }
    set net [[$inst findITerm A] getNet]
    set driver ""
    set pin_points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend pin_points $x $y
      if {[$iterm isOutputSignal]} { set driver $iterm; set dxy [list $x $y] }
      if {[$iterm getInst] eq $inst} { set fxy [list $x $y] }
    }
    if {$driver eq ""} { error "no driver on [$net getName] in $path" }
    set pins [extent $pin_points]
    lassign $pins p0 q0 p1 q1
    set box [expr {[um [expr {$p1 - $p0}]] + [um [expr {$q1 - $q0}]]}]

    # GUIDES
    set guides [$net getGuides]
    set guide_length 0.0
    set guide_points {}
    foreach guide $guides {
      set r [$guide getBox]
      set span [expr {max([$r dx], [$r dy]) - $slack_um * $::dbu}]
      if {$span > 0} { set guide_length [expr {$guide_length + [um $span]}] }
      lappend guide_points [expr {[$r xMin] + $slack_um * $::dbu / 2}] [expr {[$r yMin] + $slack_um * $::dbu / 2}] \
        [expr {[$r xMax] - $slack_um * $::dbu / 2}] [expr {[$r yMax] - $slack_um * $::dbu / 2}]
    }
    set guide_out "-"
    if {[llength $guides] > 0} { set guide_out [format %.0f [excursion [extent $guide_points] $pins]] }

    # WIRE
    set wire [$net getWire]
    set wire_length "-"
    set layers "-"
    set wire_out "-"
    if {$wire ne "NULL"} {
      lassign [wire_layers $wire] lengths points
      set total 0
      set layers {}
      foreach layer [lsort [dict keys $lengths]] {
        set total [expr {$total + [dict get $lengths $layer]}]
        lappend layers [format "%s %.0f" $layer [um [dict get $lengths $layer]]]
      }
      set wire_length [format %.0f [um $total]]
      set layers [join $layers ", "]
      set wire_out [format %.0f [excursion [extent $points] $pins]]
    }
    set cell [[$driver getInst] getName]
    set short [expr {[string length $cell] > 9 ? "[string range $cell 0 8]" : $cell}]
    puts [format "%-15s %-13s %-9s %-22s %-22s %7.0f %6d %8.0f %8s %8s %s" $step $feed $short \
      [format "(%.1f, %.1f)" [um [lindex $dxy 0]] [um [lindex $dxy 1]]] \
      [format "(%.1f, %.1f)" [um [lindex $fxy 0]] [um [lindex $fxy 1]]] \
      $box [llength $guides] $guide_length "$guide_out/$wire_out" $wire_length $layers]
    puts "    net [$net getName] driver $cell, [llength [$net getITerms]] pins"
  }
  odb::dbDatabase_destroy $db
}
puts "leaves: how far the guides / the wire reach past the pins' bounding box (um)"
