# SETUP ECO ON THE ROUTED DATABASE
# The ECO rounds end when a round changes nothing in the netlist, but their
# setup repair runs on estimated wires for the nets it touches, and the
# reroute after it can take the gain back. In the flow of 34a6d89 the last
# round read -0.050 ns at the slow corner on p2_frequency_term[38]: an
# sg13g2_a22oi_1 drove 0.135 pF of routed wire with 1.75 ns of slew (1.38 ns
# of delay), and an sg13g2_nand2_2 drove 0.22 pF with 1.09 ns. Such a driver
# is weak for the wire that routing gave it.
#
# This stage reads the setup paths of the slow corner on extracted wires,
# one corner and mode in the session as sign-off reads them. Each driver on
# a path under the margin whose output slew exceeds the limit is tried at
# every larger drive of its function that the free sites beside it allow,
# and keeps the size that raises the worst slack of those paths most
# without lowering the design's worst slack. Sizing leaves every net and
# its extracted wire as they are, so the timing that judges each size is
# that of the routed wires. Only the sized cells move; their nets are
# routed afresh. The result is read again on fresh extraction for setup and
# hold at both corners and in both modes.
#
# Until runs/final13 a driver was sized one step only, and a driver without
# a larger size or room got an sg13g2_buf_8 beside it for the loads on the
# paths. Such a buffer is judged on no wire at all. In that run the buffer
# behind an sg13g2_nand2_2 took over a route of 0.091 pF from it and added
# 0.17 ns to the clock gate enable of gate_copy233, which went from +0.050
# to -0.069 ns, and the stage failed. Sizing alone, judged on the routed
# wires of that run's input, took its worst slack from -0.068 to +0.121 ns
# with six cells (runs/final13/record.rst). So the stage no longer buffers.
#
# A reroute can still move a few picoseconds. When setup misses on the new
# wires and the pass sized a cell, another pass runs on its result, up to
# three.
#
# A faster edge can take hold from the driver's other loads. In the first
# run of 94b4712 a buffered flop output left two of its short loads at
# -0.051 ns of hold at the fast corner. Endpoints that miss hold while
# setup is met everywhere get a delay cell in a second pass, in a session
# of its own on the repaired database, and are read again. The stage fails
# if any check is still negative.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_BUILD)
set flow [file dirname [info script]]
set_thread_count $::env(THREADS)
set setup_margin 0.150
# A driver under 0.25 ns of output slew has little to gain from a larger
# size. SETUP_ECO_SLEW raises the limit for the bad case (make
# eco-setup-bad): with nothing repaired, the check below must fail on its
# input.
set slew_limit [expr {[info exists ::env(SETUP_ECO_SLEW)] ? $::env(SETUP_ECO_SLEW) : 0.250}]
set pass [expr {[info exists ::env(SETUP_ECO_PASS)] ? $::env(SETUP_ECO_PASS) : "setup"}]
set round [expr {[info exists ::env(SETUP_ECO_ROUND)] ? $::env(SETUP_ECO_ROUND) : 1}]
# SETUP_ECO_SCHEDULE=0 leaves out the schedule step below, for the same bad
# case: its delay cells are not legalized, so a step that changes a buffer
# and reroutes stops in the router, not in the check.
set schedule_step [expr {[info exists ::env(SETUP_ECO_SCHEDULE)] ? $::env(SETUP_ECO_SCHEDULE) : 1}]
set last_round 3
set work $build/eco_setup
file mkdir $work
# Each setup pass writes repaired_N.odb and its checks under the tag setupN;
# the hold pass starts from the setup pass named by SETUP_ECO_ROUND.
if {$pass eq "setup"} {
  set input [expr {$round == 1 ? "$build/7_eco.odb" : "$work/repaired_[expr {$round - 1}].odb"}]
  set output $work/repaired_$round.odb
  set tag setup$round
} else {
  set input $work/repaired_$round.odb
  set output $work/repaired_hold.odb
  set tag hold
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $input
source $flow/layers.tcl
set ::clock_tree_built 1
read_sdc $flow/constraints/func.sdc
set dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# Extraction runs in a session of its own, as in the ECO rounds; the slow
# corner takes the kit's 12% over the nominal capacitance.
proc extract {database name} {
  set file [open $::work/extract_$name.tcl w]
  puts $file "read_db $database"
  puts $file "define_process_corner -ext_model_index 0 nominal"
  puts $file "extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
  puts $file "write_spef $::work/${name}_nominal.spef"
  close $file
  exec openroad -exit -no_init $::work/extract_$name.tcl > $::work/extract_$name.log 2>@ stderr
  set file [open $::work/${name}_nominal.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $::work/${name}_$corner.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $file
  }
}
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Larger drives of the same function, smallest first
proc larger_sizes {master} {
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master all function size]} { return {} }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${function}_*] {
    set name [get_name $cell]
    if {![regexp "^${function}_(\[0-9\]+)\$" $name all other] || $other <= $size} { continue }
    if {[lsearch -glob $::dont_use $name] >= 0 || [$::db findMaster $name] eq "NULL"} { continue }
    lappend sizes [list $other $name]
  }
  return [lmap entry [lsort -integer -index 0 $sizes] {lindex $entry 1}]
}
# A free place in the row for a wider cell
proc free_place {inst width} {
  set box [$inst getBBox]
  set grow [expr {$width - [$box getDX]}]
  set site [[[lindex [$::block getRows] 0] getSite] getWidth]
  set row NULL
  foreach candidate [$::block getRows] {
    set area [$candidate getBBox]
    if {[$area yMin] == [$box yMin] && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]} { set row $area }
  }
  if {$row eq "NULL"} { return "" }
  set left [expr {($grow / 2 / $site) * $site}]
  foreach x [list [$box xMin] [expr {[$box xMin] - $grow}] [expr {[$box xMin] - $left}]] {
    if {$x < [$row xMin] || $x + $width > [$row xMax]} { continue }
    set clear 1
    foreach span [dict get $::rows [$box yMin]] {
      lassign $span from to other
      if {$other ne $inst && $from < $x + $width && $to > $x} { set clear 0; break }
    }
    if {$clear} { return $x }
  }
  return ""
}

# The cells in each row of the named instances, for free_place
proc build_rows {names} {
  global block rows
  set rows {}
  foreach name $names {
    dict set rows [[[sta::sta_to_db_inst [sta::find_instance $name]] getBBox] yMin] {}
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box getDY] <= $row_height} {
      if {[dict exists $rows [$box yMin]]} { dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst] }
      continue
    }
    dict for {y spans} $rows {
      if {[$box yMin] <= $y && [$box yMax] > $y} { dict lappend rows $y [list [$box xMin] [$box xMax] $inst] }
    }
  }
}

# Cells in place are locked before the edits, so that only new and sized
# cells move.
proc lock_cells {} {
  global block before
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
}

# The nets of every new or sized cell are routed afresh.
proc route_new_cells {} {
  global block before build pass output flow
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "Setup ECO: [dict size $touched] nets rerouted"
  global_route -end_incremental -congestion_report_file $build/reports/7_${pass}_congestion.rpt
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && ![regexp {^spare_|u_metal_bit} [$inst getName]]} { $inst setDoNotTouch 0 }
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/reports/7_${pass}_drc.rpt -droute_end_iter 64 -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build/reports/7_${pass}_drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $build/reports/7_${pass}_antenna.txt
  source $flow/check_ties.tcl
  write_db $output
}

if {$pass eq "setup"} {
  extract $input before$round
  read_spef $work/before${round}_slow.spef
  puts [format "Setup ECO: pass %d, worst setup %.3f ns at the slow corner before" $round [sta::worst_slack -max]]
  lock_cells
  set sized {}

  # SCHEDULE
  # Each scheduled group stays within 2.0 ns of the mean arrival of the
  # unscheduled sinks of its edge, as the clock report counts it, and each
  # of its sinks within 0.15 ns of its target. The ECO rounds trim a group's
  # mean to its target, but their leaf lifts raise the reference mean, and
  # they leave a single late sink alone. In the release build of 1dd1561
  # (runs/final14) the capture group sat at 1.146 ns, on its 1.150 ns
  # target, with the mean at 3.146 ns, so its offset was -2.001 ns and the
  # clock report failed; the banks group's latest sink, the predicts bank,
  # came at 2.150 ns, exactly on the edge of its tolerance.
  #
  # A group is brought 20 ps inside both limits (the final database, once
  # filled, read the mean 5 ps later than this stage's extraction) by other
  # drives of its own buffers, those named for it by the tree stage and the
  # ECO rounds, one buffer at a time. Each time the change that leaves the
  # group least outside the two goals is taken, and of those that meet both
  # the one with the smallest error, provided the worst setup slack of the
  # slow corner does not fall. A larger drive needs free sites beside the
  # buffer. Another drive keeps the net and its wires, so its timing is
  # exact; hold at the pins is read in the closing checks. A smaller drive
  # of a buffer that drives one flop alone made its flop earlier, not later:
  # its input loads the buffer above it less.
  if {$round == 1 && $schedule_step} {
    source $flow/skew_schedule.tcl
    set schedule_margin 0.020
    set scheduled {}
    foreach row $skew_schedule { lappend scheduled {*}[schedule_sinks [lindex $row 4]] }
    # Mean, error and how far the group is outside the two goals
    proc group_figures {sinks edge target reference} {
      global schedule_offset_limit schedule_tolerance schedule_margin
      set arrivals [lmap pin $sinks {clock_arrival $pin smp_clk $edge}]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set error [expr {abs($high - $target) > abs($low - $target) ? $high - $target : $low - $target}]
      set outside [expr {max(0.0, abs($mean - $reference) - ($schedule_offset_limit - $schedule_margin)) + \
        max(0.0, abs($error) - ($schedule_tolerance - $schedule_margin))}]
      return [list $mean $error $outside]
    }
    foreach row $skew_schedule {
      lassign $row group edge target fast_target query reason
      set arrivals {}
      foreach pin [all_registers -rise_clock smp_clk -clock_pins] {
        if {[lsearch -exact $scheduled $pin] >= 0} { continue }
        if {[string match *lgcp* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} { continue }
        set arrival [clock_arrival $pin smp_clk $edge "" max $edge]
        if {$arrival ne ""} { lappend arrivals $arrival }
      }
      set reference [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set sinks [schedule_sinks $query]
      lassign [group_figures $sinks $edge $target $reference] mean error outside
      puts [format "Setup ECO: %s at %.4f ns, offset %.4f ns from the unscheduled sinks (%.4f ns), error %+.4f ns" \
        $group $mean [expr {$mean - $reference}] $reference $error]
      if {$outside == 0.0} { continue }
      # The group's own buffers, from its sinks up to its tap
      set chain {}
      foreach pin $sinks {
        set load $pin
        while {1} {
          set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
          if {$driver eq ""} { break }
          set cell [get_cells -of_objects $driver]
          set name [get_full_name $cell]
          if {![string match sched_${group}_* $name] && ![string match eco_${group}_* $name]} { break }
          if {![regexp {^sg13g2_buf_[0-9]+$} [get_property $cell ref_name]]} { break }
          dict set chain $name 1
          set load [get_pins -of_objects $cell -filter "direction == input"]
        }
      }
      build_rows [dict keys $chain]
      set setup_before [sta::worst_slack -max]
      while {$outside > 0.0} {
        set move ""
        foreach name [dict keys $chain] {
          set inst [sta::sta_to_db_inst [sta::find_instance $name]]
          set master [[$inst getMaster] getName]
          foreach size {1 2 4 8 16} {
            set other sg13g2_buf_$size
            if {$other eq $master} { continue }
            set width [[$db findMaster $other] getWidth]
            set x [lindex [$inst getLocation] 0]
            if {$width > [[$inst getMaster] getWidth]} {
              set x [free_place $inst $width]
              if {$x eq ""} { continue }
            }
            replace_cell [get_cells $name] $other
            lassign [group_figures $sinks $edge $target $reference] new_mean new_error new_outside
            set setup [sta::worst_slack -max]
            replace_cell [get_cells $name] $master
            if {$setup < $setup_before - 0.0005 || $new_outside > $outside - 0.0005} { continue }
            if {$move eq "" || $new_outside < [lindex $move 4] - 0.0005 || \
                ($new_outside < [lindex $move 4] + 0.0005 && abs($new_error) < abs([lindex $move 3]))} {
              set move [list $name $other $new_mean $new_error $new_outside $master $x]
            }
          }
        }
        if {$move eq ""} { break }
        lassign $move name other mean error outside master x
        set inst [sta::sta_to_db_inst [sta::find_instance $name]]
        replace_cell [get_cells $name] $other
        $inst setPlacementStatus PLACED
        $inst setLocation $x [lindex [$inst getLocation] 1]
        dict lappend rows [[$inst getBBox] yMin] [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
        dict set sized $name $other
        puts [format "Setup ECO: %s (%s) made %s: %s at %.4f ns, offset %.4f ns, error %+.4f ns" \
          $name $master $other $group $mean [expr {$mean - $reference}] $error]
      }
      if {$outside > 0.0} {
        puts [format "Setup ECO: %s left %.4f ns outside its goals" $group $outside]
      }
    }
  }

  # DRIVERS ON NEAR-CRITICAL PATHS
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1]
  set endpoints [lmap path $paths {get_full_name [get_property $path endpoint]}]
  puts "Setup ECO: [llength $paths] endpoints under $setup_margin ns of setup slack"
  set weak {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[sta::pin_direction $pin] ne "output"} { continue }
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_IOPad* [get_property $cell ref_name]]} { continue }
      set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]] > 0} { continue }
      set slew [get_property $pin slew_max]
      if {$slew <= $slew_limit} { continue }
      set name [get_full_name $cell]
      if {![dict exists $weak $name]} { dict set weak $name [dict create slew $slew endpoint $endpoint] }
    }
  }
  puts "Setup ECO: [dict size $weak] drivers over $slew_limit ns of slew on those paths"

  # The worst slack of the near-critical endpoints, and of the design.
  proc score {} {
    set worst 1e9
    foreach name $::endpoints {
      set slack [get_property [lindex [find_timing_paths -path_delay max -to [sta::find_pin $name]] 0] slack]
      set worst [expr {min($worst, $slack)}]
    }
    return [list $worst [sta::worst_slack -max]]
  }
  if {[dict size $weak] > 0} {
    # SIZING UP
    # Each larger drive of the same function, sg13g2_nor2_1 to sg13g2_nor2_2
    # for one, takes the free sites beside the cell, to its right, to its
    # left or on both sides. Fillers are out, so free sites are gaps between
    # cells. The drivers are tried from the slowest edge down; a size stays
    # if it raises the worst slack of the near-critical endpoints by 1 ps or
    # more and leaves the design's worst slack no lower than that. The sized
    # cell is left unlocked for detailed placement.
    build_rows [dict keys $weak]
    set base [score]
    puts [format "Setup ECO: near-critical endpoints at %.4f ns, design at %.4f ns" {*}$base]
    set order {}
    dict for {name figures} $weak { lappend order [list $name [dict get $figures slew]] }
    foreach entry [lsort -real -decreasing -index 1 $order] {
      set name [lindex $entry 0]
      set inst [sta::sta_to_db_inst [sta::find_instance $name]]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch]} { continue }
      set choice ""
      set choice_x ""
      set best $base
      foreach larger [larger_sizes $master] {
        set x [free_place $inst [[$db findMaster $larger] getWidth]]
        if {$x eq ""} { continue }
        replace_cell [sta::find_instance $name] $larger
        set trial [score]
        if {[lindex $trial 0] >= [lindex $best 0] + 0.001 && \
            [lindex $trial 1] >= min([lindex $base 1], [lindex $trial 0]) - 0.0005} {
          set choice $larger
          set choice_x $x
          set best $trial
        }
      }
      replace_cell [sta::find_instance $name] [expr {$choice eq "" ? $master : $choice}]
      if {$choice eq ""} { continue }
      $inst setPlacementStatus PLACED
      $inst setLocation $choice_x [lindex [$inst getLocation] 1]
      dict lappend rows [[$inst getBBox] yMin] [list $choice_x [expr {$choice_x + [[$inst getMaster] getWidth]}] $inst]
      dict set sized $name $choice
      puts [format "Setup ECO: %s sized up from %s to %s (%.3f ns of slew, path to %s): endpoints at %.4f ns, design at %.4f ns" \
        $name $master $choice [dict get $weak $name slew] [dict get $weak $name endpoint] {*}$best]
      set base $best
    }
    puts "Setup ECO: [dict size $sized] cells sized"
  }
  if {[dict size $sized] == 0} {
    puts "Setup ECO: nothing to repair, the routed database is checked as it stands"
    file copy -force $input $output
  } else {
    route_new_cells
  }
} else {

  # HOLD PASS
  # The endpoints come from the check of the setup pass before it. Each gets
  # a delay cell in front of it; setup has at least 1 ns of room at every
  # one of them.
  set endpoints {}
  foreach corner {slow fast} {
    foreach mode {func shift} {
      set file [open $work/hold_setup${round}_${mode}_$corner.txt]
      foreach entry [split [string trim [read $file]] "\n"] {
        if {$entry eq ""} { continue }
        lassign $entry name slack setup
        if {$slack >= 0.0} { continue }
        if {$setup < 1.0} { error "Setup ECO: $name misses hold by $slack ns with only $setup ns of setup" }
        if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} { dict set endpoints $name $slack }
      }
      close $file
    }
  }
  puts "Setup ECO: [dict size $endpoints] endpoints under 0 ns of hold get a delay cell"
  lock_cells
  dict for {name slack} $endpoints {
    set pin [sta::find_pin $name]
    set cell [expr {$slack < -0.25 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name eco_setup_hold -net_name eco_setup_hold \
      -location [list [um $x] [um $y]]
    puts [format "Setup ECO: %s at %.4f ns of hold gets %s" $name $slack $cell]
  }
  route_new_cells
}

# CHECK ON THE NEW WIRES
# Setup and hold at each corner and mode, each in a session of its own.
extract $output after_$tag
set jobs {}
foreach corner {slow fast} {
  foreach mode {func shift} {
    lappend jobs "CORNER=$corner MODE=$mode HOLD_MARGIN=0.0 DATABASE=$output SPEF=$work/after_${tag}_$corner.spef\
 ENDPOINTS=$work/hold_${tag}_${mode}_$corner.txt openroad -exit -no_init $flow/hold_check.tcl > $work/check_${tag}_${mode}_$corner.log 2>&1 &"
  }
}
exec sh -c "[join $jobs "\n"]\nwait"
set setup_failed 0
set hold_failed 0
foreach corner {slow fast} {
  foreach mode {func shift} {
    set log $work/check_${tag}_${mode}_$corner.log
    if {[catch {exec grep {^Hold check} $log} line]} { error "Setup ECO: check $mode $corner did not finish, see $log" }
    puts "Setup ECO: $line"
    if {![regexp {worst hold (\S+) ns, worst setup (\S+) ns} $line all hold setup]} { error "Setup ECO: unread line in $log" }
    if {$setup < 0.0} { incr setup_failed }
    if {$hold < 0.0} { incr hold_failed }
  }
}
# A REPAIR THAT MADE SETUP WORSE
# In the second record run of release 1.3 the input met setup (+0.030 ns at
# the slow corner on the ECO's wires) and the repair made it miss: a buffer
# behind an sg13g2_nor2_1 at 1.11 ns of slew, which kept its seven other
# loads, added 0.41 ns to the path into amplitude_sum[159], which read
# -0.072 ns. When the repaired database misses setup, the input is checked on
# its own wires at both corners in both modes. If it meets setup and hold at
# every one, it stands as the stage's result and the repair is dropped.
if {$pass eq "setup" && $setup_failed > 0 && [dict size $sized] > 0} {
  set jobs {}
  foreach corner {slow fast} {
    foreach mode {func shift} {
      lappend jobs "CORNER=$corner MODE=$mode HOLD_MARGIN=0.0 DATABASE=$input SPEF=$work/before${round}_$corner.spef\
 ENDPOINTS=$work/hold_before${round}_${mode}_$corner.txt openroad -exit -no_init $flow/hold_check.tcl > $work/check_before${round}_${mode}_$corner.log 2>&1 &"
    }
  }
  exec sh -c "[join $jobs "\n"]\nwait"
  set input_failed 0
  foreach corner {slow fast} {
    foreach mode {func shift} {
      set log $work/check_before${round}_${mode}_$corner.log
      if {[catch {exec grep {^Hold check} $log} line]} { error "Setup ECO: check of the input $mode $corner did not finish, see $log" }
      puts "Setup ECO: input: $line"
      if {![regexp {worst hold (\S+) ns, worst setup (\S+) ns} $line all hold setup]} { error "Setup ECO: unread line in $log" }
      if {$setup < 0.0 || $hold < 0.0} { incr input_failed }
    }
  }
  if {$input_failed == 0} {
    puts "Setup ECO: the repair missed setup where its input met it, so the input stands and the repair is dropped"
    file copy -force $input $build/7_setup.odb
    puts "Setup ECO: setup and hold met at both corners in both modes on the input's wires"
    exit
  }
  if {$round < $last_round} {
    puts "Setup ECO: setup misses on the new wires, setup pass [expr {$round + 1}] follows on them"
    file mkdir $build/logs
    exec env SETUP_ECO_ROUND=[expr {$round + 1}] openroad -exit -no_init -threads $::env(THREADS) \
      -log $build/logs/7_setup_[expr {$round + 1}].log [info script] >@ stdout 2>@ stderr
    exit
  }
}
if {$pass eq "setup" && $setup_failed == 0 && $hold_failed > 0} {
  puts "Setup ECO: $hold_failed corner and mode checks miss hold with setup met, a hold pass follows"
  file mkdir $build/logs
  exec env SETUP_ECO_PASS=hold SETUP_ECO_ROUND=$round openroad -exit -no_init -threads $::env(THREADS) -log $build/logs/7_setup_hold.log \
    [info script] >@ stdout 2>@ stderr
  exit
}
set failed [expr {$setup_failed + $hold_failed}]
if {$failed > 0} { error "Setup ECO: $failed corner and mode checks have negative slack on the new wires" }
file copy -force $output $build/7_setup.odb
puts "Setup ECO: setup and hold met at both corners in both modes on the new wires"
