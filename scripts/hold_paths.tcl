# Sourced by hold_buffers.tcl after the database is read, with hold_area
# (buffer name to area), cell_area and report_line set.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [file normalize [file dirname [info script]]/..]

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

# PARASITICS
# Extracted SPEF of both corners when it is newer than the database,
# otherwise the placement estimate of the flow's layer fit.
set database_time [file mtime $::env(DATABASE)]
set spef {}
foreach corner {slow fast} {
  set variable HOLD_SPEF_[string toupper $corner]
  set candidates [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  foreach candidate $candidates {
    if {$candidate ne "" && [file exists $candidate] && [file mtime $candidate] >= $database_time} {
      dict set spef $corner $candidate
      break
    }
  }
}
if {[dict size $spef] == 2} {
  dict for {corner file} $spef {
    read_spef -corner $corner $file
  }
  set parasitics "extracted, [file tail [dict get $spef fast]] at the fast corner"
} else {
  source $root/flow/layers.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, no SPEF newer than the database"
}

set ::clock_tree_built 1
read_sdc $root/flow/constraints/func.sdc
# With both corners loaded the forwarded clock's latency mixes them, as in
# the flow, and the recorder outputs are judged by the clock report.
set_false_path -to [get_ports {rec_data[*] rec_frame}]
if {[info exists ::env(SKEW_SCHEDULE)]} {
  source $::env(SKEW_SCHEDULE)
} else {
  source $root/flow/skew_schedule.tcl
}

# SCHEDULED GROUPS
# Registers and macros clocked by each group's sinks. The divider group's
# test mux input is a clock pin but no register.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set group_of {}
set group_cells {}
set group_rows {}
foreach row $skew_schedule {
  lassign $row group edge slow_target fast_target query reason
  set sinks [schedule_sinks $query]
  set cells {}
  set macros 0
  foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![dict exists $registers $name] || [dict exists $group_of $name]} { continue }
    dict set group_of $name $group
    lappend cells $cell
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { incr macros }
  }
  if {[llength $cells] == 0} { error "group $group clocks no register" }
  dict set group_cells $group $cells
  lappend group_rows [list $group $edge $slow_target $fast_target [llength $sinks] \
    [expr {[llength $cells] - $macros}] $macros \
    [string map {"\n" " "} [regsub -all {\s+} [string trim $query] " "]] $reason]
}

proc cell_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

proc is_macro {pin} {
  return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}

proc path_buffers {path} {
  global hold_area
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} { continue }
    set name [cell_of $pin]
    if {[dict exists $hold_area $name]} { lappend found $name }
  }
  return $found
}

# HOLD BUFFERS BY PATH
# Each buffer is judged by the worst hold path through it at the fast
# corner, where repair ran with both corners loaded. The buffers of a chain
# share that path. A path out of a scheduled group counts for the group,
# whatever it ends on.
proc path_class {path} {
  global group_of
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set end_name [get_full_name $end]
  if {![get_property $start is_port] && [dict exists $group_of [cell_of $start]]} {
    return "group [dict get $group_of [cell_of $start]]"
  }
  if {[string match */SCD $end_name] || [string match scan_lockup_*/D $end_name]} { return "scan shift" }
  if {[get_property $end is_port] || [get_property $start is_port]} { return "ports" }
  if {[is_macro $end] || [is_macro $start]} { return "macro pins" }
  return "the rest"
}

set class_of {}
set clock_of {}
set binding {}
set end_pins {}
foreach name [lsort [dict keys $hold_area]] {
  if {[dict exists $class_of $name]} { continue }
  set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  set fast [expr {$output eq "" ? "" : [lindex [find_timing_paths -through $output -path_delay min -corner fast] 0]}]
  if {$fast eq ""} {
    dict set class_of $name "no timed path"
    dict set clock_of $name none
    dict set binding $name none
    continue
  }
  # A search frees the paths of the one before, so the fast path is read first.
  set class [path_class $fast]
  set clock [get_property $fast endpoint_clock]
  set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
  set pin [lindex [split [get_full_name [get_property $fast endpoint]] /] end]
  set chain [lsort -unique [concat $name [path_buffers $fast]]]
  set fast_slack [get_property $fast slack]
  set slow [lindex [find_timing_paths -through $output -path_delay min -corner slow] 0]
  set corner fast
  if {$slow ne "" && [get_property $slow slack] < $fast_slack} { set corner slow }
  foreach buffer $chain {
    if {[dict exists $class_of $buffer]} { continue }
    dict set class_of $buffer $class
    dict set clock_of $buffer $clock
    dict set binding $buffer $corner
    dict set end_pins $buffer $pin
  }
}

# REPORT
proc sum_area {names} {
  global hold_area
  set area 0.0
  foreach name $names { set area [expr {$area + [dict get $hold_area $name]}] }
  return $area
}

set classes {}
dict for {name class} $class_of {
  dict lappend classes $class $name
}
set order {}
foreach class [lsort [dict keys $classes]] {
  if {[string match "group *" $class]} { lappend order $class }
}
foreach class {"scan shift" "macro pins" "ports" "the rest" "no timed path"} {
  if {[dict exists $classes $class]} { lappend order $class }
}

report_line ""
report_line "By the path each buffer repairs: the worst hold path through it at the fast corner"
report_line "Parasitics: $parasitics"
report_line ""
report_line [format "%-22s %8s %12s %10s" Paths Buffers "Area (um2)" "Share (%)"]
foreach class $order {
  set names [dict get $classes $class]
  set area [sum_area $names]
  report_line [format "%-22s %8d %12.0f %10.2f" $class [llength $names] $area [expr {100.0 * $area / $cell_area}]]
}
set rest {}
foreach name [expr {[dict exists $classes "the rest"] ? [dict get $classes "the rest"] : {}}] {
  dict incr rest [dict get $end_pins $name]
}
if {[dict size $rest] > 0} {
  report_line ""
  report_line "The rest by endpoint pin: [join [lmap {pin count} $rest {format "%s %d" $pin $count}] {, }]"
}

set clocks [lsort -unique [dict values $clock_of]]
report_line ""
report_line "Buffers by capture clock"
report_line ""
set line [format "%-22s" Paths]
foreach clock $clocks { append line [format " %9s" $clock] }
report_line $line
foreach class $order {
  set line [format "%-22s" $class]
  foreach clock $clocks {
    set count 0
    foreach name [dict get $classes $class] {
      if {[dict get $clock_of $name] eq $clock} { incr count }
    }
    append line [format " %9d" $count]
  }
  report_line $line
}
set line [format "%-22s" "Area (um2)"]
foreach clock $clocks {
  set names {}
  dict for {name buffer_clock} $clock_of {
    if {$buffer_clock eq $clock} { lappend names $name }
  }
  append line [format " %9.0f" [sum_area $names]]
}
report_line $line

set counts {}
dict for {name corner} $binding { dict incr counts $corner }
report_line ""
report_line "Corner with the smaller hold slack through the buffer: [join [lmap {corner count} $counts {format "%s %d" $corner $count}] {, }]"

# GROUP HOLD COST
# For each scheduled group, the worst hold path at the fast corner to every
# unscheduled endpoint it launches into (an early group) and from every
# unscheduled register into it (a late group), with the buffers on them.
if {[info exists ::env(GROUP_HOLD)]} {
  set margin 0.10
  set file [open $::env(GROUP_HOLD) w]
  puts $file "# parasitics\t$parasitics"
  puts $file "# margin\t$margin"
  foreach row $group_rows {
    puts $file "schedule\t[join $row \t]"
  }
  foreach {group cells} $group_cells {
    foreach direction {out in} {
      set option [expr {$direction eq "out" ? "-from" : "-to"}]
      set paths [find_timing_paths $option $cells -path_delay min -corner fast \
        -group_path_count 100000 -endpoint_path_count 1]
      set count 0
      set under 0
      set buffered 0
      set worst ""
      set worst_path ""
      set buffers {}
      foreach path $paths {
        set far [expr {$direction eq "out" ? [get_property $path endpoint] : [get_property $path startpoint]}]
        if {[get_property $far is_port] || [dict exists $group_of [cell_of $far]]} { continue }
        incr count
        set slack [get_property $path slack]
        if {$slack < $margin} { incr under }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_path "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
        set on [path_buffers $path]
        if {[llength $on] > 0} { incr buffered }
        lappend buffers {*}$on
      }
      set buffers [lsort -unique $buffers]
      puts $file [join [list cost $group $direction $count [expr {$worst eq "" ? "none" : [format %.3f $worst]}] \
        $under $buffered [llength $buffers] [format %.0f [sum_area $buffers]] $worst_path] \t]
    }
  }
  close $file
}
