# SETUP ECO ON THE ROUTED DATABASE
# The ECO rounds end when a round changes no cell, but their setup repair
# runs on estimated wires for the nets it touches, and the reroute after it
# can take the gain back. In the flow of 34a6d89 the last round read
# -0.050 ns at the slow corner on p2_frequency_term[38]: an sg13g2_a22oi_1
# drove 0.135 pF of routed wire with 1.75 ns of slew (1.38 ns of delay),
# and an sg13g2_nand2_2 drove 0.22 pF with 1.09 ns. Such a driver is weak
# for the wire that routing gave it.
#
# This stage reads the setup paths of the slow corner on extracted wires,
# one corner and mode in the session as sign-off reads them. Each driver
# on a path under the margin whose output slew exceeds 0.8 ns gets an
# sg13g2_buf_8 beside it, which then drives the old load. Only the new
# cells move; their nets are routed afresh. The result is read again on
# fresh extraction for setup and hold at both corners and in both modes,
# and the stage fails if any of them is negative.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_BUILD)
set flow [file dirname [info script]]
set_thread_count $::env(THREADS)
set setup_margin 0.150
# SETUP_ECO_SLEW raises the slew limit for the bad case (make eco-setup-bad):
# with nothing repaired, the check below must fail on the ECO's database.
set slew_limit [expr {[info exists ::env(SETUP_ECO_SLEW)] ? $::env(SETUP_ECO_SLEW) : 0.800}]
set work $build/eco_setup
file mkdir $work

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $build/7_eco.odb
source $flow/layers.tcl
set ::clock_tree_built 1
read_sdc $flow/constraints/func.sdc
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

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
extract $build/7_eco.odb before
read_spef $work/before_slow.spef
puts [format "Setup ECO: worst setup %.3f ns at the slow corner before" [sta::worst_slack -max]]

# WEAK DRIVERS ON NEAR-CRITICAL PATHS
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
set weak {}
set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1]
puts "Setup ECO: [llength $paths] endpoints under $setup_margin ns of setup slack"
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[sta::pin_direction $pin] ne "output"} { continue }
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_IOPad* [get_property $cell ref_name]]} { continue }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]] > 0} { continue }
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_limit} { continue }
    set name [get_full_name $pin]
    if {![dict exists $weak $name]} {
      dict set weak $name [list $slew $endpoint]
    }
  }
}
puts "Setup ECO: [dict size $weak] drivers over $slew_limit ns of slew on those paths"
set block [ord::get_db_block]
if {[dict size $weak] == 0} {
  puts "Setup ECO: nothing to repair, the routed database is checked as it stands"
  file copy -force $build/7_eco.odb $work/repaired.odb
} else {
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  dict for {name figures} $weak {
    lassign $figures slew endpoint
    set pin [sta::find_pin $name]
    set net [get_nets -of_objects $pin]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name eco_setup -net_name eco_setup \
      -location [list [um $x] [um $y]]
    puts [format "Setup ECO: %s at %.3f ns of slew gets a buffer (path to %s)" $name $slew $endpoint]
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    if {[dict exists $before [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "Setup ECO: [dict size $touched] nets rerouted"
  global_route -end_incremental -congestion_report_file $build/reports/7_setup_congestion.rpt
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/reports/7_setup_drc.rpt -droute_end_iter 64 -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build/reports/7_setup_drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $build/reports/7_setup_antenna.txt
  write_db $work/repaired.odb
}

# CHECK ON THE NEW WIRES
# Setup and hold at each corner and mode, each in a session of its own.
extract $work/repaired.odb after
set jobs {}
foreach corner {slow fast} {
  foreach mode {func shift} {
    lappend jobs "CORNER=$corner MODE=$mode HOLD_MARGIN=0.0 DATABASE=$work/repaired.odb SPEF=$work/after_$corner.spef\
 ENDPOINTS=$work/hold_${mode}_$corner.txt openroad -exit -no_init $flow/hold_check.tcl > $work/check_${mode}_$corner.log 2>&1 &"
  }
}
exec sh -c "[join $jobs "\n"]\nwait"
set failed 0
foreach corner {slow fast} {
  foreach mode {func shift} {
    set log $work/check_${mode}_$corner.log
    if {[catch {exec grep {^Hold check} $log} line]} { error "Setup ECO: check $mode $corner did not finish, see $log" }
    puts "Setup ECO: $line"
    if {![regexp {worst hold (\S+) ns, worst setup (\S+) ns} $line all hold setup]} { error "Setup ECO: unread line in $log" }
    if {$hold < 0.0 || $setup < 0.0} { incr failed }
  }
}
if {$failed > 0} { error "Setup ECO: $failed corner and mode checks have negative slack on the new wires" }
file copy -force $work/repaired.odb $build/7_setup.odb
puts "Setup ECO: setup and hold met at both corners in both modes on the new wires"
