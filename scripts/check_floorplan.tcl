read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# UTILIZATION
# Cells, spares included, and macros over the core. Placement adds buffers,
# sizing and the spares to the synthesized area that set the core, hence
# the tolerance. Fill cells are not counted.
set target 56.0
set tolerance 4.0
set area 0.0
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || !([$master isBlock] || [$master isCore])} { continue }
  set cell [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set area [expr {$area + $cell}]
  if {[$master isCore]} { set cell_area [expr {$cell_area + $cell}] }
  if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $cell}] }
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
check [expr {abs($utilization - $target) <= $tolerance}] \
  [format "utilization %.1f%% within %.0f points of %.0f%%" $utilization $tolerance $target]
puts [format "Spares: %.0f um2, %.2f%% of %.0f um2 of standard cells" $spare_area \
  [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}] $cell_area]

# MACROS
# Inside the core, on the manufacturing grid, 40 um apart, and either flush
# with a core edge or well clear of it.
set grid [$tech getManufacturingGrid]
set macro_gap 40.0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  check [expr {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"}] "$name is fixed"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  check [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name on the manufacturing grid"
  foreach {edge distance} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                              south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
    check [expr {$distance == 0 || [um $distance] >= $macro_gap}] \
      [format "%s %s edge flush or clear of the core edge (%.2f um)" $name $edge [um $distance]]
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} { continue }
    set a [$first getBBox]
    set b [$second getBBox]
    set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    check [expr {[um [expr {max($dx, $dy)}]] >= $macro_gap - 0.001}] \
      [format "%s and %s %.1f um apart" [$first getName] [$second getName] [um [expr {max($dx, $dy)}]]]
  }
}

# MACRO ORIENTATION
# The side on which the signal pins sit, found from the pins themselves. The
# planned sides: ring buffer pairs face the channel between them, the record
# buffer faces north into it, and the banks face the tracker between them.
set planned {
  u_qbuf0 south u_qbuf1 south u_qbuf2 north u_qbuf3 north u_tone_rec north
  u_state_a east u_state_b west u_predicts east
}
proc pin_side {inst} {
  set box [$inst getBBox]
  set x0 [$box xMax]; set y0 [$box yMax]; set x1 [$box xMin]; set y1 [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    set pin [$iterm getBBox]
    set x0 [expr {min($x0, [$pin xMin])}]; set y0 [expr {min($y0, [$pin yMin])}]
    set x1 [expr {max($x1, [$pin xMax])}]; set y1 [expr {max($y1, [$pin yMax])}]
  }
  if {$x1 - $x0 > $y1 - $y0} {
    return [expr {$y0 - [$box yMin] < [$box yMax] - $y1 ? "south" : "north"}]
  }
  return [expr {$x0 - [$box xMin] < [$box xMax] - $x1 ? "west" : "east"}]
}
foreach inst $macros {
  regexp {(u_[a-z_0-9]+)\.u_macro$} [$inst getName] -> label
  set side [pin_side $inst]
  check [expr {[dict exists $planned $label] && [dict get $planned $label] eq $side}] \
    "$label pins face $side ([$inst getOrient])"
  # In front of the pins there must be room for the logic: 20 um of core
  # that no other macro covers.
  set box [$inst getBBox]
  set depth [ord::microns_to_dbu 20]
  switch $side {
    south { set front [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
    north { set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
    west  { set front [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
    east  { set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
  }
  lassign $front fx0 fy0 fx1 fy1
  set clear [expr {$fx0 >= [$core xMin] && $fy0 >= [$core yMin] && $fx1 <= [$core xMax] && $fy1 <= [$core yMax]}]
  foreach other $macros {
    set b [$other getBBox]
    if {$other ne $inst && $fx0 < [$b xMax] && $fx1 > [$b xMin] && $fy0 < [$b yMax] && $fy1 > [$b yMin]} {
      set clear 0
    }
  }
  check $clear "$label pins face open core"
}

# KEEP-OUTS
# No standard cell within the halo of a macro.
set halo [ord::microns_to_dbu 10]
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $halo && [$box xMax] > [$m xMin] - $halo
        && [$box yMin] < [$m yMax] + $halo && [$box yMax] > [$m yMin] - $halo} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "no cell inside a macro halo of 10 um ($intruders found)"

# PAD SIDES
# Each port's pad on the side that the specification gives it. The north
# side carries supplies only, and every side has its core and I/O supplies.
set port_sides {
  west  {smp_clk dig_i* dig_q* dig_marker}
  east  {rec_clk rec_data* rec_frame rec_ready}
  south {spi_sck spi_cs_n spi_mosi spi_miso rst_n test_mode scan_en scan_in* scan_out*}
}
proc side_of {inst} {
  global die
  set box [$inst getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} { set best $side; set nearest $distance }
  }
  return $best
}
# Supply ports have a pad on every side and are counted below.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set port [string map {\\ ""} [$bterm getName]]
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { set pad [$iterm getInst] }
  }
  set expected ""
  foreach {side patterns} $port_sides {
    foreach pattern $patterns {
      if {[string match $pattern $port]} { set expected $side }
    }
  }
  if {$pad eq ""} {
    check 0 "$port has a pad"
    continue
  }
  set side [side_of $pad]
  check [expr {$side eq $expected}] "$port pad on the $side side"
}
set supply_count [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master -> kind]} {
    dict incr supply_count "[side_of $inst] $kind"
  }
}
foreach side {west east south north} {
  foreach kind {Vdd Vss IOVdd IOVss} {
    set count [expr {[dict exists $supply_count "$side $kind"] ? [dict get $supply_count "$side $kind"] : 0}]
    set wanted [expr {$side eq "east" && [string match IO* $kind] ? 3 : 1}]
    check [expr {$count == $wanted}] "$count $kind pad on the $side side, $wanted wanted"
  }
}
foreach iterm [[[$block findBTerm smp_clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set box [[$iterm getInst] getBBox]
    set offset [expr {abs(([$box yMin] + [$box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2)}]
    check [expr {[um $offset] <= 2 * [um [$box getDY]]}] [format "smp_clk pad %.0f um from the middle of the west side" [um $offset]]
  }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
check [expr {$open_supplies == 0}] "every supply pin on a net ($open_supplies open)"

# SCAN CHAINS
# Followed from each scan_in pad through the scan inputs (SCD) of the scan
# flops and through lockup latches to the chain tail.
proc chain_from {net} {
  set length 0
  while {$net ne "NULL"} {
    # Repair may have buffered the net, so search its buffer tree.
    set nets [list $net]
    set next "NULL"
    for {set k 0} {$k < [llength $nets] && $next eq "NULL"} {incr k} {
      foreach iterm [[lindex $nets $k] getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
          incr length
          set next [[$inst findITerm Q] getNet]
          break
        } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
          set next [[$inst findITerm Q] getNet]
          break
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
    set net $next
  }
  return $length
}
# Spares are left out by name. Every other flop must be a scan flop.
set scan_flops 0
set plain_flops 0
set spares 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    if {[$master isSequential]} { incr spare_flops }
  } elseif {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[string match sg13g2_df* [$master getName]]} {
    incr plain_flops
  }
}
puts "Scan chains: $spares spare cells left out by name, $spare_flops of them flops"
set lengths {}
for {set i 0} {$i < 4} {incr i} {
  set bterm [$block findBTerm "scan_in\\\[$i\\\]"]
  if {$bterm eq "NULL"} { set bterm [$block findBTerm "scan_in\[$i\]"] }
  set head "NULL"
  if {$bterm ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad"} { set head [[[$iterm getInst] findITerm p2c] getNet] }
    }
  }
  lappend lengths [expr {$head eq "NULL" ? 0 : [chain_from $head]}]
}
set chained [expr [join $lengths +]]
check [expr {[lsearch $lengths 0] < 0}] "four scan chains ($lengths)"
check [expr {$chained == $scan_flops && $scan_flops > 0}] "chains hold all $scan_flops scan flops ($chained)"
check [expr {$plain_flops == 0}] "every flop outside the spares is a scan flop ($plain_flops are not)"
# Shift time follows the longest chain. A chain may run a few flops long so
# that no cut falls inside a synchronizer.
set longest [tcl::mathfunc::max {*}$lengths]
check [expr {$longest <= 1.01 * $chained / 4.0}] "longest chain ($longest flops) within 1% of the mean"

# ROUTING LAYERS
# Signals on Metal1 to TopMetal1 in the flow's settings, and TopMetal2 for
# the grid only, with the 5 um spacing of TM2.bR.
set settings [open [file dirname [info script]]/../flow/layers.tcl]
set text [read $settings]
close $settings
check [regexp -line {^set_routing_layers -signal Metal[1-5]-TopMetal1 -clock Metal[1-5]-TopMetal1$} $text] \
  "routing layers end at TopMetal1 for signals and clocks"
set top_layer [$tech findLayer TopMetal2]
set signal_shapes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $top_layer} { incr signal_shapes }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  foreach shape [[$net getWire] getShapes] {
    if {[$shape isVia] == 0 && [$shape getTechLayer] eq $top_layer} { incr signal_shapes }
  }
}
check [expr {$signal_shapes == 0}] "no signal pin or wire on TopMetal2 ($signal_shapes found)"

set wide {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_layer} { continue }
      lappend wide [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set near 0
set wide_min [ord::microns_to_dbu 5]
set run_min [ord::microns_to_dbu 50]
foreach a $wide {
  foreach b $wide {
    lassign $a net_a ax0 ay0 ax1 ay1
    lassign $b net_b bx0 by0 bx1 by1
    if {[string compare $a $b] >= 0} { continue }
    set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
    set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
    if {max($width_a, $width_b) <= $wide_min} { continue }
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_x [expr {max($ax0 - $bx1, $bx0 - $ax1)}]
    set gap_y [expr {max($ay0 - $by1, $by0 - $ay1)}]
    if {($run_x > $run_min && $gap_y > 0 && $gap_y < $wide_min && $run_y <= 0)
        || ($run_y > $run_min && $gap_x > 0 && $gap_x < $wide_min && $run_x <= 0)} {
      incr near
    }
  }
}
check [expr {$near == 0}] "TopMetal2 lines over 5 um wide keep 5 um beside each other over 50 um ($near pairs closer)"

puts "$failures failures"
if {$failures > 0} { exit 1 }
