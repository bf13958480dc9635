set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_BUILD)
set flow [file dirname [info script]]
set_thread_count $::env(THREADS)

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

# Each round reads the database that the round before it wrote.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $eco_in
source $flow/layers.tcl
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1
read_sdc $flow/constraints/func.sdc
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# Supply ports are left out, so that cells can still be taken off the rails.
foreach port [get_ports *] {
  set net [get_nets [get_full_name $port]]
  if {[[sta::sta_to_db_net $net] getSigType] in {POWER GROUND}} { continue }
  set_dont_touch $net
}

# With both corners loaded, the latency of a forwarded clock mixes them, so
# the recorder outputs are judged by the clock report, one corner at a time.
set_false_path -to [get_ports {rec_data[*] rec_frame}]

# PARASITICS
# Extraction drops the router's patches from the database it runs on, so it
# runs in a session of its own. The rules are nominal, and each corner takes
# the kit's spread of wire capacitance.
set eco $build/eco
file mkdir $eco
set file [open $eco/extract.tcl w]
puts $file "read_db $eco_in"
puts $file "define_process_corner -ext_model_index 0 nominal"
puts $file "extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
puts $file "write_spef $eco/nominal.spef"
close $file
exec openroad -exit -no_init $eco/extract.tcl > $eco/extract.log 2>@ stderr
set file [open $eco/nominal.spef]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open $eco/$corner.spef w]
  puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  close $file
}
proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::eco/$corner.spef
  }
}
read_parasitics

# HOLD AT EACH CORNER AND MODE
# The repair session holds both corners and only the functional constraints.
# Each corner and mode is also read in a session of its own, as sign-off
# reads them, and an endpoint under 30 ps of hold slack there is repaired
# below. In one ECO the last reroute took 39 fs from an SRAM address pin
# that the repair had left with 50 ps, so the rounds go on until a round
# finds nothing to repair on the wires of the round before.
set hold_margin_check 0.030
set jobs {}
foreach corner {slow fast} {
  foreach mode {func shift} {
    lappend jobs "CORNER=$corner MODE=$mode HOLD_MARGIN=$hold_margin_check DATABASE=$eco_in SPEF=$eco/$corner.spef\
 ENDPOINTS=$eco/hold_${mode}_$corner.txt openroad -exit -no_init $flow/hold_check.tcl > $eco/hold_${mode}_$corner.log 2>&1 &"
  }
}
exec sh -c "[join $jobs "\n"]\nwait"
set hold_endpoints {}
foreach corner {slow fast} {
  foreach mode {func shift} {
    set log $eco/hold_${mode}_$corner.log
    if {[catch {exec grep {^Hold check} $log} line]} { error "ECO: hold check $mode $corner did not finish, see $log" }
    puts "ECO: $line"
    set file [open $eco/hold_${mode}_$corner.txt]
    foreach entry [split [string trim [read $file]] "\n"] {
      if {$entry eq ""} { continue }
      lassign $entry name slack setup
      if {![dict exists $hold_endpoints $name] || $slack < [lindex [dict get $hold_endpoints $name] 0]} {
        dict set hold_endpoints $name [list $slack $setup]
      }
    }
    close $file
  }
}
puts "ECO: [dict size $hold_endpoints] endpoints under $hold_margin_check ns of hold slack at one corner and mode"

# SLEW AND CAPACITANCE ON EXTRACTED WIRES
# Routes around the SRAMs came out two to three times their placed length,
# so pins over the slew or capacitance limit are read from the extracted
# wires. The net of each such pin gets a strong buffer beside its driver,
# which then drives only that buffer's input. Pad nets stay as they are.
proc electrical_violators {} {
  set file $::eco/violators.txt
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $file
  set handle [open $file]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line all pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return [lsort -unique $pins]
}
# Nets on a top-level port (the board side of a pad, whose load the board
# sets) and clock nets (left to the tree) are not the ECO's, so only pins
# on other nets count as work for the round. The core side of an input pad
# is: in runs/final4 the scan_en pad's core pin came out at 1.208 ns on a
# net that the ECO had left alone for its pad driver.
proc repairable {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "ECO: no pin $name" }
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net isSpecial] || [$db_net getSigType] eq "CLOCK"} { return 0 }
  if {[llength [$db_net getBTerms]] > 0} { return 0 }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} { return 0 }
  return 1
}
set violators {}
set left_alone 0
foreach name [electrical_violators] {
  if {[repairable $name]} { lappend violators $name } else { incr left_alone }
}
puts "ECO: [llength $violators] pins over the slew or capacitance limit on extracted wires,\
 $left_alone more on port or clock nets left alone"

# SCHEDULE TRIM
# The tree was tuned on estimated wires, and routed taps came out up to
# 0.25 ns early. A group early at the slow corner gets delay in front of
# each of its sinks (below, after the repair set-up).
if {[info exists ::env(SKEW_SCHEDULE)]} {
  source $::env(SKEW_SCHEDULE)
} else {
  source $flow/skew_schedule.tcl
}
set refresh_parasitics read_parasitics

set trims {}
set lates {}
foreach row $skew_schedule {
  lassign $row group edge target fast_target query reason
  set sinks [schedule_sinks $query]
  set arrival [mean_arrival $sinks smp_clk $edge]
  puts [format "ECO: %s at %.3f ns, target %.3f ns" $group $arrival $target]
  if {$target - $arrival > $schedule_tolerance / 3.0} { lappend trims [list $group $edge $target $sinks] }
  if {$arrival - $target > $schedule_tolerance * 2.0 / 3.0} { lappend lates [list $group $edge $target $sinks] }
}

# EARLY LEAVES ON EXTRACTED WIRES
# Gated branches are short and grew less from estimate to route than the
# main tree, so their registers came in up to 0.2 ns ahead of its mean. A
# leaf whose first sink is more than 0.5 ns ahead of the latest ordinary
# sink of its clock gets delay, so that the first sink comes 0.45 ns ahead
# of it: 0.1 ns inside the 0.6 ns skew limit, while each lift also raises
# the mean that the early groups' offsets count from (runs/final4). The
# delay goes in front of the buffer when the buffer drives only those
# sinks. A buffer that also drives other buffers or clock gates gets the
# delay in front of its register pins alone: delayed at its input, it took
# a lifted leaf below it 0.5 ns too late.
#
# The smp_clk and out_clk sinks exchange timed data, and the clock report
# judges their skew as one set, so leaves of both clocks count from the
# latest ordinary sink of either. Each clock counted from its own until
# runs/final6, where the sharper out_clk root left the out_clk sinks 0.13 ns
# ahead of the smp_clk sinks after routing, and the two together spread
# 0.649 ns at the slow corner (2.770 to 3.419 ns) against the 0.6 ns limit.
#
# LATE LEAVES
# A buffer with a sink within 50 ps of the 3.5 ns insertion limit at the
# slow corner is sized up from sg13g2_buf_8 to sg13g2_buf_16, and so is the
# buffer that drives it. Sized up alone, six leaves on one branch took 10
# ps each and loaded the branch, so that their sibling came 30 ps later and
# passed 3.5 ns (runs/final4).
set scheduled {}
foreach row $skew_schedule { lappend scheduled {*}[schedule_sinks [lindex $row 4]] }
set early_leaves {}
set late_leaves {}
set leaf_sets {}
set latest_of {}
set arrivals_of {}
foreach clock {smp_clk out_clk} {
  set leaves {}
  set latest 0.0
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[lsearch -exact $scheduled $pin] >= 0} { continue }
    if {[string match *lgcp* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} { continue }
    set arrival [clock_arrival $pin $clock rise slow]
    if {$arrival eq ""} { continue }
    set latest [expr {max($latest, $arrival)}]
    dict set arrivals [get_full_name $pin] $arrival
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {![is_buffer $cell]} { continue }
    dict lappend leaves [get_full_name $cell] [list $pin $arrival]
  }
  dict set leaf_sets $clock $leaves
  dict set latest_of $clock $latest
  dict set arrivals_of $clock $arrivals
}

# Late leaves first: the sinks of a leaf that this round sizes up come
# earlier once it is sized, so the early leaves count from the latest sink
# that this round leaves where it is. In the release build of 914f3d9
# (runs/final16) round 1 gave eight register clock pins a buffer of their
# own for slew, round 2 read them as the latest sinks at 3.573 ns, lifted
# 1,252 leaves to 0.45 ns before them and sized them up in the same round,
# after which the latest sink was 3.475 ns. The leaves were lifted about
# 0.1 ns further than they needed, and the ECO's 2,433 lift cells drew
# 2.80 mW against 1.50 mW in release 1.4.
set sped_up {}
foreach clock {smp_clk out_clk} {
  dict for {leaf entries} [dict get $leaf_sets $clock] {
    set last [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    if {$last <= 3.45} { continue }
    set input [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]
    set parent [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    set sizes 0
    foreach cell [list [get_cells $leaf] $parent] {
      if {[get_property $cell ref_name] ne "sg13g2_buf_8"} { continue }
      incr sizes
      if {[lsearch -exact $late_leaves [get_full_name $cell]] < 0} { lappend late_leaves [get_full_name $cell] }
    }
    if {$sizes > 0} {
      foreach entry $entries { dict set sped_up [get_full_name [lindex $entry 0]] 1 }
    }
  }
}
set joint_latest 0.0
foreach clock {smp_clk out_clk} {
  dict for {pin arrival} [dict get $arrivals_of $clock] {
    if {[dict exists $sped_up $pin]} { continue }
    set joint_latest [expr {max($joint_latest, $arrival)}]
  }
}
puts [format "ECO: leaves of both clocks count from the latest ordinary sink of either, %.3f ns, %d sinks of leaves to size up left out" \
  $joint_latest [dict size $sped_up]]
foreach clock {smp_clk out_clk} {
  set leaves [dict get $leaf_sets $clock]
  set latest $joint_latest
  set count 0
  dict for {leaf entries} $leaves {
    set arrivals [lmap entry $entries {lindex $entry 1}]
    set first [tcl::mathfunc::min {*}$arrivals]
    if {$first >= $latest - 0.5} { continue }
    set pins [lmap entry $entries {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $entries]}]
    set output [get_pins -of_objects [get_cells $leaf] -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set alone [expr {[llength $loads] == [llength $pins]}]
    lappend early_leaves [list $leaf $clock $pins [expr {$mean + ($latest - 0.45 - $first)}] $alone]
    incr count
  }
  puts [format "ECO: %s latest ordinary sink at %.3f ns, %d leaves to delay" $clock [dict get $latest_of $clock] $count]
}
puts "ECO: [llength $late_leaves] leaf and branch buffers above a sink over 3.45 ns to size up"

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set crowded 0
foreach db_net [sta::find_all_clk_nets] {
  if {[llength [$db_net getITerms]] > 9} { incr crowded }
}
if {[llength $trims] == 0 && [llength $lates] == 0 && [llength $early_leaves] == 0 && [llength $late_leaves] == 0 && $crowded == 0 && [llength $violators] == 0 && \
    $setup >= 0.0 && $hold >= 0.0 && \
    [dict size $hold_endpoints] == 0} {
  puts "ECO: schedule met, no setup or hold violation left, the routed database stands"
  write_db $eco_out
  exit
}

# REPAIR
# Cells in place stay locked, so that only new and resized cells move.
set strong {}
set block [ord::get_db_block]
remove_fillers
# Each instance's master, place and the net on each of its pins are kept,
# so that a round can tell every change that its repairs made: a pin swap
# or a rewiring by the setup repair changes no master and no place.
proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# The delay goes in front of each sink, beside it. Put at the top of the
# group's tap, a delay cell drove the tap's long wire, and the routed groups
# came 0.2 to 0.28 ns after their targets instead of 0.05 before them.
foreach trim $trims {
  lassign $trim group edge target sinks
  foreach pin $sinks {
    tune_delay eco_${group}_delay [list $pin] [list $pin] smp_clk $edge $target
  }
  puts [format "ECO: %s brought to %.3f ns" $group [mean_arrival $sinks smp_clk $edge]]
}

# LATE GROUPS
# A group that the routed tree made later than two thirds of the tolerance
# hangs higher on its own branch: the input of its own chain (its leaf
# buffer, delay cells, and the inverter of a falling-edge group) moves to
# the net of the first tree buffer above whose output comes early enough,
# and delay brings it to the target. Only nets that a buffer drives are
# taken, so that no group hangs on a pad ahead of the clock root. The next
# round reads the group on extracted wires and trims it again. In
# runs/final6 the phase flop, hung on an ordinary leaf at the tree stage
# since it was on time on estimated wires, came 0.181 ns late at the slow
# corner against the 0.150 ns tolerance, and the trim above only delays.
proc any_arrival {pin edge} {
  set best ""
  foreach transition {rise fall} {
    set arrival [clock_arrival $pin smp_clk $edge slow max $transition]
    if {$arrival ne "" && ($best eq "" || $arrival > $best)} { set best $arrival }
  }
  return $best
}
foreach late $lates {
  lassign $late group edge target sinks
  foreach pin $sinks {
    set join $pin
    while {1} {
      set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $join] -filter "direction == output"]]
      set master [get_property $cell ref_name]
      if {![string match sched_${group}_* [get_full_name $cell]] && ![string match eco_${group}_* [get_full_name $cell]] && \
          ![string match sg13g2_inv* $master] && ![string match sg13g2_dlygate* $master]} { break }
      set join [get_pins -of_objects $cell -filter "direction == input"]
    }
    set chain [expr {[any_arrival $pin $edge] - [any_arrival $join $edge]}]
    set net [get_nets -of_objects $join]
    set choice ""
    for {set level 0} {$level < 8} {incr level} {
      set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
      if {![string match sg13g2_buf* [get_property $cell ref_name]]} { break }
      set up [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
      set up_driver [get_pins -quiet -of_objects $up -filter "direction == output"]
      if {$up_driver eq ""} { break }
      if {![string match sg13g2_buf* [get_property [get_cells -of_objects $up_driver] ref_name]]} { break }
      # Only a strong tree buffer near the group takes it. In the release
      # build of b54708f the phase hung on a levelling buf_2 840 um away,
      # whose new load the round's extraction did not hold, and in the next
      # round the latest sink, under that buffer, came 0.36 ns later.
      set up_cell [get_cells -of_objects $up_driver]
      set sturdy [expr {[regexp {^sg13g2_buf_(8|16)$} [get_property $up_cell ref_name]] && \
        ![string match *delay* [get_full_name $up_cell]]}]
      lassign [pin_xy $up_driver] ux uy
      lassign [pin_xy $join] jx jy
      set near [expr {abs($ux - $jx) + abs($uy - $jy) <= 300.0}]
      set room [expr {[llength [get_pins -of_objects $up -filter "direction == input"]] < 8}]
      if {$sturdy && $near && $room && [any_arrival $up_driver $edge] + $chain <= $target} {
        set choice $up
        break
      }
      set net $up
    }
    if {$choice eq ""} {
      puts "ECO: $group: no tree buffer above [get_full_name $pin] is early enough"
      continue
    }
    disconnect_pin [get_nets -of_objects $join] $join
    connect_pin $choice $join
    tune_delay eco_${group}_delay [list $join] [list $pin] smp_clk $edge $target
    puts [format "ECO: %s hung on %s, brought to %.3f ns" $group [get_full_name $choice] [mean_arrival [list $pin] smp_clk $edge]]
  }
}

foreach leaf $late_leaves {
  replace_cell [get_cells $leaf] sg13g2_buf_16
}
if {[llength $late_leaves] > 0} { read_parasitics }

set lifted 0
foreach entry $early_leaves {
  lassign $entry leaf clock pins target alone
  set start [mean_arrival $pins $clock rise]
  if {$alone} {
    tune_delay eco_leaf_delay [get_pins -of_objects [get_cells $leaf] -filter "direction == input"] $pins $clock rise $target
  } else {
    tune_delay eco_leaf_delay $pins $pins $clock rise $target
  }
  set reached [mean_arrival $pins $clock rise]
  if {$reached - $start > 0.001} { incr lifted }
  puts [format "ECO: leaf %s wants %+.3f ns, brought to %.3f ns" $leaf [expr {$target - $start}] $reached]
}
if {[llength $early_leaves] > 0} {
  set smallest [lindex [lsort -real -index 1 [lmap {cell delay} $delay_of {list $cell $delay}]] 0]
  puts [format "ECO: %d of %d leaves lifted, the others want less than the smallest delay cell adds%s" \
    $lifted [llength $early_leaves] [expr {$smallest eq "" ? "" : [format " (%s, %.3f ns)" {*}$smallest]}]]
}

# Buffers for slew and capacitance go in ahead of the timing repair, so
# that hold repair sees the faster paths that they make.
set strengthened 0
# Each net with a pin over its limit gets its buffer now.
foreach name $violators {
  # An exact lookup: a pattern with escaped brackets missed the SRAMs' bus pins.
  set pin [sta::find_pin $name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[dict exists $::strong [get_full_name $net]]} { continue }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name eco_drive \
    -net_name eco_drive -location [pin_xy $driver]]
  dict set ::strong [get_full_name $net] $buffer
  incr strengthened
}
puts "ECO: $strengthened nets over the slew or capacitance limit on extracted wires get a strong buffer"

# CLOCK PINS WITH SLOW EDGES
# Sign-off holds register clock pins to 150 ps of slew at the typical corner.
# Two pins of the first ECO hung on a branch net of the tree with five leaf
# buffers and read 361 ps. A register clock pin over 0.22 ns at the slow
# corner gets a buffer of its own beside it.
set sharpened 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 0.22} { continue }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -buffer_name eco_clock_pin \
    -net_name eco_clock_pin -location [pin_xy $pin]
  incr sharpened
}
puts "ECO: $sharpened register clock pins over 0.22 ns of slew get a buffer"

repair_timing -setup -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin 0.05 -max_utilization 80

# CLOCK NETS OVER THE FANOUT LIMIT OF 8
# The tree stage left the root of the late clock gates' tap with nine
# leaves. Split behind a new sg13g2_buf_4, eight of them came 0.76 ns late
# and 598 hold checks failed, so a buffer that drives too many loads is
# copied instead: each copy sits beside it on the same input net and takes
# up to eight loads, and no load gets another stage. The original net keeps
# its wires to the loads that moved, so it is routed afresh too.
set rewired {}
proc clone_crowded_drivers {} {
  global block rewired
  set count 0
  foreach db_net [sta::find_all_clk_nets] {
    if {[$db_net isSpecial] || [llength [$db_net getITerms]] <= 9} { continue }
    set driver ""
    set loads {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      error "ECO: clock net [$db_net getName] has [llength $loads] loads and no buffer to copy"
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    set entries {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend entries [list $iterm $x $y]
    }
    set entries [lsort -integer -index 1 $entries]
    set groups [expr {([llength $entries] + 7) / 8}]
    set size [expr {([llength $entries] + $groups - 1) / $groups}]
    for {set g 1} {$g < $groups} {incr g} {
      set name [$inst getName]_copy$g
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      $copy setLocation {*}[$inst getLocation]
      $copy setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $input } elseif {[$iterm isOutputSignal]} { $iterm connect $net }
      }
      foreach entry [lrange $entries [expr {$g * $size}] [expr {($g + 1) * $size - 1}]] {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr count
    }
    lappend rewired $db_net
  }
  return $count
}
puts "ECO: [clone_crowded_drivers] clock buffers copied to keep clock nets to 8 loads"

# Hold repair can leave a few endpoints, and it does not touch the removal
# checks of asynchronous resets. A delay cell goes in front of each. An
# output port takes none (insert_buffer stops on it with RSZ-3017, as in
# round 3 of the release build of b54708f), and is left to the schedule of
# the rec_clk phase.
foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 500 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint direction] eq "output" && [llength [get_ports -quiet [get_full_name $endpoint]]] > 0} {
    puts [format "ECO: hold at port %s left to the phase schedule, %.3f ns" [get_full_name $endpoint] [get_property $path slack]]
    continue
  }
  set cell [expr {[get_property $path slack] < -0.25 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
  insert_buffer -buffer_cell $cell -load_pins [list [get_property $path endpoint]] \
    -buffer_name eco_hold -net_name eco_hold
}

# Endpoints that a single corner and mode left under the margin get a delay
# cell too, where setup has room for it. Output ports are left to the
# schedule of the rec_clk phase.
set held 0
dict for {name figures} $hold_endpoints {
  lassign $figures slack setup
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { continue }
  if {$setup < 1.0} {
    puts "ECO: hold at $name left as it is, setup has only $setup ns"
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver ne "" && [string match eco_hold* [get_full_name [get_cells -of_objects $driver]]]} { continue }
  set cell [expr {$slack < -0.25 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
  insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold
  incr held
}
puts "ECO: $held endpoints of the single-corner checks get a delay cell"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3


# Slew and capacitance left after routing are repaired on estimated wires.
# On the extracted ones repair_design stopped at RSZ-0074, for it found no
# tree in the routes it was given.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# A round whose repairs changed nothing in the netlist writes its input as
# it stands: what the checks above found (a leaf lift smaller than the
# smallest delay cell, a hold endpoint without setup room) is then beyond
# what the ECO repairs, and another reroute would change nothing. Every
# change counts: a new or removed instance, a new master, and a pin moved
# to another net. Places are compared after the detailed placement below,
# where cells can move.
#
# A round that only swapped pins stands as well. Until runs/final5 such a
# round stood because only masters were compared, and its setup repair
# (-0.050 to +0.054 ns) was thrown away; the setup ECO stage has taken
# setup on routed wires since. In the second build of release 1.3 the
# rounds cycled instead: round 5 lifted no leaf (four wanted less than the
# smallest delay cell) and swapped the pins of two cells for theta[28],
# -0.087 ns, and round 6 read -0.075 ns on the new wires and swapped two
# pins again, so the last reroute went unchecked. A swap is a cell whose pins
# changed nets while the cell kept the same set of nets.
set added 0
set resized 0
set rewired_cells 0
set swapped 0
set current {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set current $name 1
  if {![dict exists $before $name]} { incr added; continue }
  lassign [dict get $before $name] master location nets
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  set now [pin_nets $inst]
  if {$nets eq $now} { continue }
  incr rewired_cells
  if {$master eq [[$inst getMaster] getName] && \
      [lsort [dict values $nets]] eq [lsort [dict values $now]]} { incr swapped }
}
set removed 0
dict for {name entry} $before {
  if {![dict exists $current $name]} { incr removed }
}
puts "ECO: repairs added $added cells, removed $removed, resized $resized and moved pins of $rewired_cells to other nets\
 ($swapped of them swaps); [llength $rewired] clock nets split"
set changed [expr {$added + $removed + $resized + $rewired_cells - $swapped + [llength $rewired]}]
if {$changed == 0 && $swapped == 0} {
  puts "ECO: the repairs changed nothing in the netlist, the routed database stands"
  file copy -force $eco_in $eco_out
  exit
}
if {$changed == 0} {
  puts [format "ECO: the repairs only swapped pins of %d cells, setup %.3f ns on the round's wires is left to\
 the setup ECO stage, the routed database stands" $swapped $setup]
  file copy -force $eco_in $eco_out
  exit
}
puts "ECO: $changed changes besides pin swaps, the round goes on to placement and routing"

# ECO_DECISION_ONLY stops a trial here, before anything is placed or routed
# (make eco-settle-bad).
if {[info exists ::env(ECO_DECISION_ONLY)]} { exit }

# A resized cell may now overlap its locked neighbours, so it is set free.
foreach inst $locked {
  if {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# Nets on a new, resized, moved or rewired cell lose their wires, so that
# the router connects them afresh, and so do the nets that such a cell's
# pins were on before the round: they lost a pin. Nets of removed cells are
# found the same way through the cells that took their loads.
foreach inst $locked { $inst setPlacementStatus PLACED }
set touched {}
set moved 0
proc touch {name} {
  global block touched
  if {$name eq "" || [dict exists $touched $name]} { return }
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $name $net }
}
# A cell that kept its master and place but had pins moved to other nets
# touches only the nets of those pins. In runs/final6 the leaf lifts moved
# the clock pins of about a hundred registers, and rerouting every net of
# those registers took 1,443 nets in a round that added six cells.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set entry [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {$old eq $entry} { continue }
    if {[lindex $old 1] ne [lindex $entry 1]} { incr moved }
    if {[lrange $old 0 1] eq [lrange $entry 0 1]} {
      set old_nets [dict create {*}[lindex $old 2]]
      foreach {pin net} [lindex $entry 2] {
        set was [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
        if {$was ne $net} {
          touch $was
          touch $net
        }
      }
      continue
    }
    foreach {pin net} [lindex $old 2] { touch $net }
  }
  foreach {pin net} [lindex $entry 2] { touch $net }
}
puts "ECO: detailed placement moved $moved cells of the netlist before the round"
foreach net $rewired { dict set touched [$net getName] $net }
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/reports/7_eco_congestion.rpt

# The clock roots were held with set_dont_touch since the tree stage, and
# global_connect leaves such a cell off the rails, so the hold is lifted.
# Spares and the revision pairs keep theirs; their supplies were joined when
# they were placed.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![regexp {^spare_|u_metal_bit} [$inst getName]]} { $inst setDoNotTouch 0 }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build/reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/7_eco_antenna.txt
source $flow/check_ties.tcl
write_db $eco_out
