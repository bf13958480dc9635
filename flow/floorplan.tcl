source [file dirname [info script]]/common.tcl
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}

read_verilog $build/1_synth.v
link_design donegal_rsr

set db [ord::get_db]
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# SCAN FLOPS
# Swapped here, ahead of the grid, and before the core is sized.
source [file dirname [info script]]/scan_replace.tcl

# PAD ORDER
# Listed from the south or west end of each side. Data enters in the west and
# leaves in the east, so smp_clk sits in the middle of the west side next to
# the capture flops, and the recorder bus is gathered around its clock.
set pad_order {
  west {
    VSS IOVSS
    dig_q[7] dig_q[6] dig_q[5] dig_q[4] dig_q[3] dig_q[2] dig_q[1] dig_q[0]
    smp_clk dig_marker
    dig_i[0] dig_i[1] dig_i[2] dig_i[3] dig_i[4] dig_i[5] dig_i[6] dig_i[7]
    IOVDD VDD
  }
  east {
    VSS rec_ready
    IOVDD IOVSS
    rec_data[0] rec_data[1] rec_data[2] rec_data[3]
    IOVDD IOVSS
    rec_clk rec_frame
    rec_data[4] rec_data[5] rec_data[6] rec_data[7]
    IOVDD IOVSS
    VDD
  }
  south {
    VSS IOVSS
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en test_mode rst_n
    spi_cs_n spi_sck spi_mosi spi_miso
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    IOVDD VDD
  }
  north {
    IOVDD VDD VSS IOVSS
  }
}
set supply_masters {
  VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss
}

# A signal pad is the pad cell on its port's net. A supply pad is found by its
# master and the side letter in its instance name, in name order.
proc find_pad {side entry} {
  global block supply_masters used_pads
  if {[dict exists $supply_masters $entry]} {
    set master [dict get $supply_masters $entry]
    set letter [string index $side 0]
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master
          && [string match "*pad_${letter}_*" [$inst getName]]
          && [lsearch $used_pads [$inst getName]] < 0} {
        lappend found [$inst getName]
      }
    }
    if {$found eq ""} { error "no free $master pad on the $side side" }
    set name [lindex [lsort $found] 0]
  } else {
    # A bus bit may come as a scalar port with an escaped name.
    set bterm [$block findBTerm $entry]
    if {$bterm eq "NULL"} { set bterm [$block findBTerm [string map {[ \\[ ] \\]} $entry]] }
    if {$bterm eq "NULL"} { error "no port $entry" }
    set name ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} { set name [[$iterm getInst] getName] }
    }
    if {$name eq ""} { error "port $entry has no pad" }
  }
  lappend used_pads $name
  return $name
}
set used_pads {}

# DIE AND CORE SIZE
set pad_width [um [[$db findMaster sg13g2_IOPadIn] getWidth]]
set pad_depth [um [[$db findMaster sg13g2_IOPadIn] getHeight]]
set corner_size [um [[$db findMaster sg13g2_Corner] getWidth]]
set seal_room 140.0          ;# 70 um bond pad and 70 um for the seal ring
set supply_gap 5.0           ;# I/O filler beside each supply pad
set ring_room 60.0           ;# core ring and its spacing to the pads

# A supply pad is kept one filler away from any pad it would touch, because
# some of the kit's supply pads break its rules where they abut.
proc side_length {entries} {
  global pad_width supply_gap supply_masters
  set length 0.0
  set previous ""
  foreach entry $entries {
    if {$previous ne "" && ([dict exists $supply_masters $entry] || [dict exists $supply_masters $previous])} {
      set length [expr {$length + $supply_gap}]
    }
    set length [expr {$length + $pad_width}]
    set previous $entry
  }
  return $length
}

set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set die_height [expr {2 * ($seal_room + $corner_size) + [side_length [dict get $pad_order west]]}]
set core_inset [expr {$seal_room + $pad_depth + $ring_room}]
set core_rows [expr {int(($die_height - 2 * $core_inset) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]

# Only registers keep their unit's name through synthesis, so the share of
# the channelizer (PFB and FFT) in the logic is taken as its share of the
# register area.
set cell_area 0.0
set macro_area 0.0
set register_area 0.0
set channelizer_register_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} {
      set register_area [expr {$register_area + $area}]
      if {[regexp {^u_core\.u_(pfb|fft)\.} [$inst getName]]} {
        set channelizer_register_area [expr {$channelizer_register_area + $area}]
      }
    }
  }
}
set channelizer_area [expr {$cell_area * $channelizer_register_area / $register_area}]

# The core width is held at the 56% that release 1.2's netlist asked for.
# Derived afresh, the revision register could add a site column and move
# the die past its goal, so the derived width is only printed.
set utilization 0.56
set derived_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set derived_width [expr {ceil($derived_width / $site_width) * $site_width}]
set core_width 2323.68
set die_width [expr {ceil($core_width + 2 * $core_inset)}]

# Keep the core on whole rows and sites from the die origin.
set core_x0 [expr {ceil($core_inset / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_inset / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, PFB and FFT %.0f um2" $cell_area $macro_area $channelizer_area]
puts [format "Floorplan: %.0f%% of these cells would give a core %.2f um wide, held at %.2f um" \
  [expr {100 * $utilization}] $derived_width $core_width]
puts [format "Floorplan: die %.1f x %.1f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_x0 $core_y0]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# HELD OUTLINE
# Release 1.2's die and core, read back from the block.
set held {die {0 0 3084.0 2420.0} core {380.16 381.78 2703.84 2041.2}}
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  set made [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set wanted [lmap value [dict get $held $name] {dbu $value}]
  if {$made ne $wanted} {
    error "floorplan: the $name is [lmap value $made {um $value}], release 1.2 held [dict get $held $name]"
  }
}

# TRACKS
# Metal1 to Metal5 on the cell grid (site width across, nine tracks a row).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch [expr {$row_height / 9}]
}
make_tracks TopMetal1
make_tracks TopMetal2
source [file dirname [info script]]/layers.tcl

# PAD RING
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $seal_room

# Each side is placed as one run of pads centred on a point of its own.
# The west side is full. The recorder bus faces the channel between the ring
# buffer pairs, which is centred on the core. Supplies on the north are spread
# out so that each quarter of the core ring gets a feed.
set span_start [expr {$seal_room + $corner_size}]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
foreach {side row centre} [list west IO_WEST $centre_y east IO_EAST $centre_y south IO_SOUTH $centre_x] {
  set entries [dict get $pad_order $side]
  set position [expr {round($centre - [side_length $entries] / 2)}]
  set previous ""
  foreach entry $entries {
    if {$previous ne "" && ([dict exists $supply_masters $entry] || [dict exists $supply_masters $previous])} {
      set position [expr {$position + $supply_gap}]
    }
    place_pad -row $row -location $position [find_pad $side $entry]
    set position [expr {$position + $pad_width}]
    set previous $entry
  }
}
set north [dict get $pad_order north]
set north_pitch [expr {($die_width - 2 * $span_start) / [llength $north]}]
foreach entry $north {
  set position [expr {round($span_start + ([lsearch $north $entry] + 0.5) * $north_pitch - $pad_width / 2)}]
  place_pad -row IO_NORTH -location $position [find_pad north $entry]
}

set unplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && ![$inst isPlaced]} { lappend unplaced [$inst getName] }
}
if {$unplaced ne ""} { error "pads left out of the ring: $unplaced" }

# The ring's supply rails are joined by abutment onto these nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
remove_io_rows

# Port terminals go on the pad pin in TopMetal1, the highest signal layer.
# place_io_terminals would take TopMetal2, which carries power only.
set top_signal_layer [[$db getTech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isPad]} { continue }
    set box [$iterm getBBox]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_signal_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
  }
}

# MACROS
# Every SRAM has its pins on one long edge. Orientation decides where they
# face: R0 south, MX north, R90 east, R270 west.
proc macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${pattern}.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "expected one macro for $pattern, found [llength $found]" }
  return [lindex $found 0]
}

proc place_at {inst x y orient} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  $inst setOrient $orient
  $inst setLocation [expr {round([dbu $x] / $grid) * $grid}] [expr {round([dbu $y] / $grid) * $grid}]
  $inst setPlacementStatus FIRM
}

set macro_gap 40.0

# Ring buffers: a 2x2 block in the north-east and south-east corners, both
# pairs facing the channel between them.
set buffer_width [um [[[macro u_qbuf0] getMaster] getWidth]]
set buffer_height [um [[[macro u_qbuf0] getMaster] getHeight]]
set block_x0 [expr {$core_x1 - 2 * $buffer_width - $macro_gap}]
set east_x [expr {$core_x1 - $buffer_width}]
place_at [macro u_qbuf0] $block_x0 [expr {$core_y1 - $buffer_height}] R0
place_at [macro u_qbuf1] $east_x [expr {$core_y1 - $buffer_height}] R0
place_at [macro u_qbuf2] $block_x0 $core_y0 MX
place_at [macro u_qbuf3] $east_x $core_y0 MX

# Record buffer: at the west mouth of the channel, near the tracker that writes
# it, facing north. The framer and the recorder output stage take the rest of
# the channel, which runs to the east pads.
set record_height [um [[[macro u_tone_rec] getMaster] getHeight]]
set channel_centre [expr {($core_y0 + $core_y1) / 2}]
place_at [macro u_tone_rec] $block_x0 [expr {$channel_centre - $record_height / 2}] MX

# Tracker column: both state banks upright against the north edge with the
# tracker between them, and the predicts bank below bank A. The gap between
# bank A and the predicts bank lets the channel stream through from the FFT.
# The PFB and FFT keep the west region, sized to hold their cells at the
# chip's utilization. The tracker takes the rest up to the ring buffers and
# spreads into the channel where it needs more.
set bank_width [um [[[macro u_state_a] getMaster] getHeight]]
set bank_length [um [[[macro u_state_a] getMaster] getWidth]]
if {2 * $bank_length + $macro_gap > $core_height} { error "core too low for the predicts bank under bank A" }
set west_width [expr {ceil($channelizer_area / $utilization / $core_height / $site_width) * $site_width}]
set bank_a_x [expr {$core_x0 + $west_width + $macro_gap}]
set bank_b_x [expr {$block_x0 - $macro_gap - $bank_width}]
set tracker_width [expr {$bank_b_x - $bank_a_x - $bank_width}]
if {$tracker_width < $bank_length / 4} { error "no room for the tracker between the banks" }
place_at [macro u_state_b] $bank_b_x [expr {$core_y1 - $bank_length}] R270
place_at [macro u_state_a] $bank_a_x [expr {$core_y1 - $bank_length}] R90
place_at [macro u_predicts] $bank_a_x $core_y0 R90
puts [format "Floorplan: PFB and FFT region %.1f um wide, tracker %.1f um wide" $west_width $tracker_width]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "Macro %-45s %-6s (%.2f, %.2f) (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# KEEP-OUTS
# Rows are cut under each macro and its halo. A row piece shorter than the
# macro spacing only sits between two macro backs and would need its own
# strap, so it is dropped. Channels under 100 um between two macros carry the
# signals that pass the banks, and a soft blockage keeps the global placer out.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $macro_gap

set narrow 100.0
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} { continue }
    set a [$first getBBox]
    set b [$second getBBox]
    set x0 [expr {max([$a xMin], [$b xMin])}]
    set x1 [expr {min([$a xMax], [$b xMax])}]
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    if {$y1 > $y0 && $x0 > $x1 && [um [expr {$x0 - $x1}]] < $narrow} {
      create_blockage -soft -region [list [um $x1] [um $y0] [um $x0] [um $y1]]
    }
    if {$x1 > $x0 && $y0 > $y1 && [um [expr {$y0 - $y1}]] < $narrow} {
      create_blockage -soft -region [list [um $x0] [um $y1] [um $x1] [um $y0]]
    }
  }
}

# METAL REVISION PAIRS
# Each bit of the metal revision field is a tie-high and a tie-low cell, and
# one of the two drives it, so that the bit flips in metal alone. Both cells
# and their nets are dont-touch from here on. Their supplies are connected
# here, since global_connect passes over a dont-touch cell.
set metal_bits 4
set pairs 0
foreach inst [$block getInsts] {
  if {![string match *u_metal_bit*u_tie_high [$inst getName]]} { continue }
  set low [$block findInst [regsub {u_tie_high$} [$inst getName] u_tie_low]]
  if {$low eq "NULL"} { error "floorplan: [$inst getName] has no tie-low beside it" }
  foreach cell [list $inst $low] {
    [$cell findITerm VDD] connect [$block findNet VDD]
    [$cell findITerm VSS] connect [$block findNet VSS]
    $cell setDoNotTouch 1
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
  }
  incr pairs
}
if {$pairs != $metal_bits} { error "floorplan: $pairs metal revision pairs, $metal_bits expected" }
puts "Floorplan: $pairs metal revision pairs kept"

source [file dirname [info script]]/check_ties.tcl
write_db $build/2_floorplan.odb
