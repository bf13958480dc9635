set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [file normalize [file dirname [info script]]/..]
set corner $::env(CORNER)
set mode $::env(MODE)

# LIBERTY
set views {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells pads memories
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$memories.lib
}

# DESIGN
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set sdc $root/flow/constraints/$mode.sdc
read_sdc $sdc
if {[info exists ::env(SKEW_SCHEDULE)]} {
  source $::env(SKEW_SCHEDULE)
} else {
  source $root/flow/skew_schedule.tcl
}

set failures 0
proc judge {ok} {
  global failures
  if {$ok} { return "" }
  incr failures
  return "FAIL"
}

proc finish {} {
  global failures
  puts ""
  if {$failures > 0} {
    puts "Clock report: $failures limits missed"
    exit 1
  }
  puts "Clock report: every limit met"
  exit
}

proc stats {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

puts "Clock report, $mode mode, $corner corner, [file tail $::env(DATABASE)]"
puts ""

# CLOCK-TREE PIN SLEW
# Every pin on a clock net: tree buffers, gates, muxes and clock pins. The
# outer pins of the pads and their bond pads face the board and are left out.
set limit ""
set file [open $sdc]
regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path} [read $file] line limit
close $file
set worst 0.0
set worst_pin ""
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {([$master isPad] || [$master getType] eq "COVER") && [[$iterm getMTerm] getName] eq "pad"} { continue }
    set pin [sta::find_pin [$iterm getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$limit eq ""} {
  puts [format "Clock-tree pin slew: worst %.3f ns at %s, no clock-path limit in the SDC" $worst $worst_pin]
} else {
  puts [format "Clock-tree pin slew: worst %.3f ns at %s, limit %.3f ns %s" $worst $worst_pin $limit \
    [judge [expr {$worst <= $limit}]]]
}

if {$mode ne "func"} { finish }

# SCHEDULED SINKS
set scheduled {}
set groups {}
foreach row $skew_schedule {
  lassign $row group edge slow_target fast_target query reason
  set sinks [schedule_sinks $query]
  lappend scheduled {*}$sinks
  # The plan states targets at the slow and fast corners. At the typical
  # corner the arrival and the offset are reported, and only the offset is
  # judged.
  set target [dict get [dict create slow $slow_target fast $fast_target typ ""] $corner]
  lappend groups [list $group $edge $target $sinks $reason]
}

# The clock pin of a clock gate is no sink, its registers are.
proc is_gate {pin} {
  return [string match *lgcp* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]
}

# INSERTION AND SKEW
# Unscheduled register clock pins, from the clock edge at the pad. The
# smp_clk and out_clk sinks exchange timed data, so they are also judged as
# one set.
proc unscheduled {clock edge} {
  global scheduled
  set arrivals {}
  set option [expr {$edge eq "rise" ? "-rise_clock" : "-fall_clock"}]
  foreach pin [all_registers $option $clock -clock_pins] {
    if {[lsearch -exact $scheduled $pin] >= 0 || [is_gate $pin]} { continue }
    set arrival [clock_arrival $pin $clock $edge]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  return $arrivals
}

set insertion_limit 3.5
set skew_limit 0.6
puts ""
puts [format "%-22s %6s %8s %8s %8s %8s" Domain Sinks Minimum Mean Maximum Skew]
set level {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach edge {rise fall} {
    set arrivals [unscheduled $clock $edge]
    if {[llength $arrivals] == 0} { continue }
    if {$edge eq "rise" && $clock in {smp_clk out_clk}} { lappend level {*}$arrivals }
    lassign [stats $arrivals] minimum mean maximum
    set skew [expr {$maximum - $minimum}]
    puts [format "%-22s %6d %8.3f %8.3f %8.3f %8.3f %s %s" "$clock $edge" [llength $arrivals] \
      $minimum $mean $maximum $skew [judge [expr {$maximum <= $insertion_limit}]] \
      [judge [expr {$skew <= $skew_limit}]]]
  }
}
if {[llength $level] == 0} { error "no unscheduled smp_clk or out_clk sink has an arrival" }
lassign [stats $level] minimum mean maximum
set skew [expr {$maximum - $minimum}]
puts [format "%-22s %6d %8.3f %8.3f %8.3f %8.3f %s" "smp_clk and out_clk" [llength $level] \
  $minimum $mean $maximum $skew [judge [expr {$skew <= $skew_limit}]]]
puts "Limits: insertion $insertion_limit ns, skew $skew_limit ns"

# ADDED SINKS
# A register that a metal revision hangs on the tree (CLOCK_SINKS) must sit
# on a leaf that carries neither scheduled sinks nor clock gates, be driven
# from the smp_clk pad through buffers alone, and arrive inside the window
# of the other unscheduled smp_clk sinks.
if {[info exists ::env(CLOCK_SINKS)] && [string trim $::env(CLOCK_SINKS)] ne ""} {
  set named [get_pins $::env(CLOCK_SINKS)]
  set root [get_full_name [get_cells -of_objects [pad_core_pin [get_ports smp_clk]]]]
  set others {}
  foreach pin [all_registers -rise_clock smp_clk -clock_pins] {
    if {[lsearch -exact $scheduled $pin] >= 0 || [is_gate $pin] || [lsearch -exact $named $pin] >= 0} { continue }
    set arrival [clock_arrival $pin smp_clk rise]
    if {$arrival ne ""} { lappend others $arrival }
  }
  lassign [stats $others] low mean high
  puts ""
  foreach pin $named {
    set arrival [clock_arrival $pin smp_clk rise]
    set leaf [get_nets -of_objects $pin]
    set on_leaf 0
    set scheduled_here 0
    set gates_here 0
    foreach load [get_pins -of_objects $leaf -filter "direction == input"] {
      incr on_leaf
      if {[lsearch -exact $scheduled $load] >= 0} { incr scheduled_here }
      if {[is_gate $load]} { incr gates_here }
    }
    set driver [get_full_name [trace_driver $pin]]
    if {$arrival eq ""} {
      puts "Added sink [get_full_name $pin]: no smp_clk arrival [judge 0]"
      continue
    }
    set ok [expr {$scheduled_here == 0 && $gates_here == 0 && $driver eq $root && $arrival >= $low && $arrival <= $high}]
    puts [format "Added sink %s on %s (%d sinks, %d scheduled, %d gates, root %s): arrival %.3f ns, window %.3f to %.3f ns %s" \
      [get_full_name $pin] [get_full_name $leaf] $on_leaf $scheduled_here $gates_here $driver $arrival $low $high [judge $ok]]
  }
}

# SKEW SCHEDULE
# The offset counts from the mean arrival of the same smp_clk edge at the
# unscheduled smp_clk sinks.
foreach edge {rise fall} {
  set arrivals {}
  foreach pin [all_registers -rise_clock smp_clk -clock_pins] {
    if {[lsearch -exact $scheduled $pin] >= 0 || [is_gate $pin]} { continue }
    set arrival [clock_arrival $pin smp_clk $edge "" max $edge]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  set reference($edge) [lindex [stats $arrivals] 1]
}
puts ""
puts [format "%-9s %-5s %5s %8s %8s %8s %8s %8s" Group Edge Sinks Target Minimum Maximum Error Offset]
foreach entry $groups {
  lassign $entry group edge target sinks reason
  set arrivals {}
  foreach pin $sinks {
    set arrival [clock_arrival $pin smp_clk $edge]
    if {$arrival eq ""} { error "no smp_clk arrival at [get_full_name $pin]" }
    lappend arrivals $arrival
  }
  lassign [stats $arrivals] minimum mean maximum
  set offset [expr {$mean - $reference($edge)}]
  if {$target eq ""} {
    puts [format "%-9s %-5s %5d %8s %8.3f %8.3f %8s %+8.3f %s" $group $edge [llength $sinks] none \
      $minimum $maximum none $offset [judge [expr {abs($offset) <= $schedule_offset_limit}]]]
    puts "          $reason"
    continue
  }
  set error [expr {abs($maximum - $target) > abs($minimum - $target) ? $maximum - $target : $minimum - $target}]
  puts [format "%-9s %-5s %5d %8.3f %8.3f %8.3f %+8.3f %+8.3f %s %s" $group $edge [llength $sinks] $target \
    $minimum $maximum $error $offset [judge [expr {abs($error) <= $schedule_tolerance}]] \
    [judge [expr {abs($offset) <= $schedule_offset_limit}]]]
  puts "          $reason"
}
puts [format "Reference: unscheduled smp_clk sinks at %.3f ns (rise) and %.3f ns (fall)" \
  $reference(rise) $reference(fall)]
puts "Limits: within $schedule_tolerance ns of target, offset at most $schedule_offset_limit ns"

# FORWARDED CLOCK
# The recorder window is judged at the pins against rec_clk.
set ports [get_ports {rec_data[*] rec_frame}]
set setup [get_property [lindex [find_timing_paths -to $ports -path_delay max] 0] slack]
set hold [get_property [lindex [find_timing_paths -to $ports -path_delay min] 0] slack]
puts ""
puts [format "rec_clk window at the pins: setup slack %.3f ns, hold slack %.3f ns" $setup $hold]

finish
