set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow [file join [file dirname [info script]] .. flow]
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
read_db $::env(DB)
source $flow/layers.tcl
set ::clock_tree_built 1
read_sdc $flow/constraints/func.sdc
source $flow/skew_schedule.tcl
set block [ord::get_db_block]
foreach bterm [$block getBTerms] { [$bterm getNet] setSpecial }

# ARRIVALS
# Each scheduled group and the unscheduled sinks of each clock, at both
# corners. With both corners loaded, out_clk at the fast corner takes the
# slow latency up to its divider, so only its slow figures count.
proc stats {label} {
  global skew_schedule
  foreach scene {slow fast} {
    foreach row $skew_schedule {
      lassign $row group edge target fast_target query reason
      set v {}
      foreach p [schedule_sinks $query] { lappend v [clock_arrival $p smp_clk $edge $scene] }
      puts [format "%s %s group %-8s target %.3f %.3f  arrival %.3f .. %.3f" $label $scene $group $target $fast_target [tcl::mathfunc::min {*}$v] [tcl::mathfunc::max {*}$v]]
    }
    set sched {}
    foreach row $skew_schedule { lappend sched {*}[schedule_sinks [lindex $row 4]] }
    foreach clk {smp_clk out_clk} {
      set v {}
      foreach p [all_registers -rise_clock $clk -clock_pins] {
        if {[lsearch -exact $sched $p] >= 0} continue
        if {[string match *lgcp* [get_property [get_lib_cells -of_objects [get_cells -of_objects $p]] name]]} continue
        set a [clock_arrival $p $clk rise $scene]
        if {$a ne ""} { lappend v $a }
      }
      set v [lsort -real $v]
      set s 0.0; foreach x $v { set s [expr {$s+$x}] }
      puts [format "%s %s %s sinks %d min %.3f p1 %.3f mean %.3f p99 %.3f max %.3f skew %.3f" $label $scene $clk [llength $v] [lindex $v 0] [lindex $v [expr {[llength $v]/100}]] [expr {$s/[llength $v]}] [lindex $v [expr {[llength $v]*99/100}]] [lindex $v end] [expr {[lindex $v end]-[lindex $v 0]}]]
    }
  }
}
# ESTIMATE, THEN GLOBAL ROUTE
estimate_parasitics -placement
stats EST
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing
stats GRT
# Every sink with its arrival and the clock path above it.
if {[info exists ::env(DUMP)]} {
  set out [open $::env(DUMP) w]
  foreach clk {smp_clk out_clk} {
    foreach pin [all_registers -rise_clock $clk -clock_pins] {
      set a [clock_arrival $pin $clk rise slow]
      if {$a eq ""} continue
      set chain {}
      set p $pin
      for {set i 0} {$i < 14} {incr i} {
        set drv [get_pins -quiet -of_objects [get_nets -of_objects $p] -filter "direction == output"]
        if {$drv eq ""} break
        set cell [get_cells -of_objects $drv]
        lappend chain "[get_full_name $cell]@[format %.3f [clock_arrival $drv $clk rise slow]]"
        set inp [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $inp] != 1} break
        set p $inp
      }
      lassign [pin_xy $pin] x y
      puts $out "$clk [format %.3f $a] [get_full_name $pin] $x $y $chain"
    }
  }
  close $out
}
