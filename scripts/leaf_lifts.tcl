set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow [file join [file dirname [info script]] .. flow]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set tail_feeds [expr {[info exists ::env(TAIL_FEEDS)] ? $::env(TAIL_FEEDS) : {macro_feed21 macro_feed22}}]

# LIBERTY, SLOW AND FAST CORNERS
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

# DESIGN AND EXTRACTED WIRES
# As the first ECO round reads them: nominal extraction, 1.12 and 0.88 times
# its capacitance at the slow and fast corners (SPEF_DIR/slow.spef and
# SPEF_DIR/fast.spef).
read_db $::env(DATABASE)
source $flow/layers.tcl
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1
read_sdc $flow/constraints/func.sdc
set_false_path -to [get_ports {rec_data[*] rec_frame}]
# Without SPEF_DIR the wires are estimated from placement, as the tree
# stage sees them.
if {[info exists ::env(SPEF_DIR)]} {
  foreach corner {slow fast} {
    set spef $::env(SPEF_DIR)/$corner.spef
    if {![file exists $spef]} { error "no $spef" }
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
source $flow/skew_schedule.tcl

# SINKS AND LEAVES
# The same selection as the ECO's early-leaf step: unscheduled register
# clock pins of each clock, clock gates left out, grouped by the buffer that
# drives them.
set scheduled {}
foreach row $skew_schedule { lappend scheduled {*}[schedule_sinks [lindex $row 4]] }

# Cells from the pin's driver up to the clock source, nearest first.
proc ancestors {pin} {
  set cells {}
  for {set level 0} {$level < 40} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} { break }
    set cell [get_cells -of_objects $driver]
    lappend cells $cell
    set master [get_property $cell ref_name]
    if {[string match *lgcp* $master]} {
      set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    } else {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1} { break }
      set pin $inputs
    }
  }
  return $cells
}

set sinks {}
set leaves {}
foreach clock {smp_clk out_clk} {
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[lsearch -exact $scheduled $pin] >= 0} { continue }
    if {[string match *lgcp* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} { continue }
    set arrival [clock_arrival $pin $clock rise slow]
    if {$arrival eq ""} { continue }
    set chain [ancestors $pin]
    set names [lmap cell $chain {get_full_name $cell}]
    set tail 0
    foreach feed $tail_feeds {
      if {[lsearch -exact $names $feed] >= 0} { set tail 1 }
    }
    lassign [pin_xy $pin] x y
    lappend sinks [list $clock [get_full_name $pin] $arrival $tail $x $y $chain]
    set leaf [lindex $chain 0]
    if {![is_buffer $leaf]} { continue }
    dict lappend leaves [get_full_name $leaf] [list $clock $arrival $tail $chain]
  }
}

# LEAVES TO LIFT
# A leaf is lifted when its first sink is more than 0.5 ns ahead of the
# latest ordinary sink of either clock.
proc count_lifts {latest} {
  global leaves
  set counts {smp_clk 0 out_clk 0}
  dict for {leaf entries} $leaves {
    set first [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
    if {$first < $latest - 0.5} { dict incr counts [lindex $entries 0 0] }
  }
  return $counts
}

set all [lmap sink $sinks {lindex $sink 2}]
set bulk [lmap sink $sinks {if {[lindex $sink 3]} continue; lindex $sink 2}]
set latest [tcl::mathfunc::max {*}$all]
set bulk_latest [tcl::mathfunc::max {*}$bulk]
set tail_count [expr {[llength $all] - [llength $bulk]}]
puts [format "Sinks: %d, %d behind %s" [llength $all] $tail_count [join $tail_feeds " or "]]
foreach clock {smp_clk out_clk} {
  set values [lsort -real [lmap sink $sinks {if {[lindex $sink 0] ne $clock} continue; lindex $sink 2}]]
  set n [llength $values]
  puts [format "%s: %d sinks, %.3f to %.3f ns, 1st percentile %.3f, median %.3f, 99th percentile %.3f" $clock $n \
    [lindex $values 0] [lindex $values end] [lindex $values [expr {$n / 100}]] [lindex $values [expr {$n / 2}]] \
    [lindex $values [expr {$n * 99 / 100}]]]
}
set counts [count_lifts $latest]
dict with counts {
  puts [format "Latest ordinary sink %.3f ns: %d smp_clk and %d out_clk leaves to lift" $latest $smp_clk $out_clk]
}
set counts [count_lifts $bulk_latest]
dict with counts {
  puts [format "Tail at the bulk's latest sink, %.3f ns: %d smp_clk and %d out_clk leaves to lift" $bulk_latest $smp_clk $out_clk]
}

# Sinks over a threshold, and the lifts left when all of them come at the
# latest arrival under it.
foreach cut {3.10 3.00 2.95 2.90} {
  set under [lmap value $all {if {$value > $cut} continue; set value}]
  set above [expr {[llength $all] - [llength $under]}]
  set reference [tcl::mathfunc::max {*}$under]
  set counts [count_lifts $reference]
  dict with counts {
    puts [format "Sinks over %.2f ns: %d; at %.3f ns, %d smp_clk and %d out_clk leaves to lift" $cut $above $reference $smp_clk $out_clk]
  }
}

# LIFTED LEAVES BY KIND
# Each leaf by what stands above it: a clock gate, and a levelling delay of
# the tree stage other than the trunk delay that every smp_clk sink shares.
proc kind_of {chain} {
  set gated 0
  set delayed 0
  foreach cell $chain {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match *lgcp* $master]} { set gated 1 }
    if {[regexp {^level_} $name]} { set delayed 1 }
  }
  return [expr {$gated ? "gated" : "ungated"}][expr {$delayed ? " levelled" : ""}]
}

# Macro feeds and hangs that a sink's clock passes.
proc crossings {chain} {
  set names {}
  foreach cell $chain {
    set name [get_full_name $cell]
    if {[regexp {^macro_(feed|hang)[0-9]+$} $name]} { lappend names $name }
  }
  return [expr {[llength $names] ? [join $names +] : "none"}]
}

foreach {label reference} [list "latest sink" $latest "bulk's latest sink" $bulk_latest] {
  set kinds {}
  set bins {}
  dict for {leaf entries} $leaves {
    set first [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
    set clock [lindex $entries 0 0]
    dict incr kinds "$clock [kind_of [lindex $entries 0 3]] [expr {$first < $reference - 0.5 ? "lifted" : "kept"}]"
  }
  puts "Leaves by kind, against the $label ([format %.3f $reference] ns):"
  foreach key [lsort [dict keys $kinds]] { puts [format "  %-34s %5d" $key [dict get $kinds $key]] }
}

# LATE SINKS BY CROSSING
set lates [expr {[info exists ::env(LATE)] ? $::env(LATE) : {3.10 3.00 2.90}}]
foreach late $lates {
  set groups {}
  foreach sink $sinks {
    if {[lindex $sink 2] <= $late} { continue }
    dict incr groups [crossings [lindex $sink 6]]
  }
  puts [format "Sinks over %.2f ns by the macro feeds and hangs above them:" $late]
  foreach key [lsort [dict keys $groups]] { puts [format "  %-40s %5d" $key [dict get $groups $key]] }
}

# FIRST SINK OF EACH LEAF
puts "First sink of each leaf, smp_clk and out_clk together:"
set bins {}
dict for {leaf entries} $leaves {
  set first [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
  dict incr bins [format %.1f [expr {floor($first * 10.0) / 10.0}]]
}
foreach bin [lsort -real [dict keys $bins]] { puts [format "  %.1f to %.1f ns %5d" $bin [expr {$bin + 0.1}] [dict get $bins $bin]] }

# LATEST SINKS
set count [expr {[info exists ::env(LATEST)] ? $::env(LATEST) : 40}]
puts "Latest $count sinks, with the cells above them:"
foreach sink [lrange [lsort -real -decreasing -index 2 $sinks] 0 [expr {$count - 1}]] {
  lassign $sink clock name arrival tail x y chain
  set path [lmap cell [lrange $chain 0 5] {get_full_name $cell}]
  puts [format "  %s %.3f %s (%.0f, %.0f) %s" $clock $arrival $name $x $y [join $path " < "]]
}

if {[info exists ::env(DUMP)]} {
  set file [open $::env(DUMP) w]
  puts $file "clock,arrival,tail,x,y,pin,leaf,kind,crossings"
  foreach sink $sinks {
    lassign $sink clock name arrival tail x y chain
    puts $file [format "%s,%.4f,%d,%.1f,%.1f,%s,%s,%s,%s" $clock $arrival $tail $x $y $name \
      [get_full_name [lindex $chain 0]] [kind_of $chain] [crossings $chain]]
  }
  close $file
}
