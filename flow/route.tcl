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

read_db $build/5_cts.odb
source $flow/layers.tcl
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1
read_sdc $flow/constraints/func.sdc
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# The output pads drive the board load, far over their Liberty limit, and a
# buffer on a pad's outer net would sit across the ring. Those nets stay.
# Supply ports are left out, so that cells can still be taken off the rails.
foreach port [get_ports *] {
  set net [get_nets [get_full_name $port]]
  if {[[sta::sta_to_db_net $net] getSigType] in {POWER GROUND}} { continue }
  set_dont_touch $net
}

# With both corners loaded, the latency of a forwarded clock mixes them, so
# the recorder outputs are judged by the clock report, one corner at a time.
set_false_path -to [get_ports {rec_data[*] rec_frame}]

set block [ord::get_db_block]
file mkdir $build/reports

# PAD NETS
# A port shape lies on its pad pin in TopMetal1, so the two are joined by
# overlap. The routers are kept off these nets, which they cannot reach.
foreach bterm [$block getBTerms] {
  [$bterm getNet] setSpecial
}

# MACRO ANTENNA DIODES
# The SRAM abstracts carry no antenna data, so the router cannot protect the
# gates at their edges. A diode goes beside every macro input and beside
# every cell input that a macro output drives.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
proc add_diode {net x y} {
  global block diode count
  set inst [odb::dbInst_create $block $diode macro_diode_[incr count]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} { continue }
        lassign [$load getAvgXY] found x y
        add_diode $net $x $y
      }
    }
  }
}
puts "Placed $count diodes at the macros"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Metal2 is kept clear for pin access, which roughly halves detailed routing.
# Global routing stops with an error on any overflow that it cannot resolve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/6_congestion.rpt -verbose

# TIMING AT GLOBAL ROUTE
# Sign-off reads the slow corner with 1.12 times the extracted capacitance,
# so slew and capacitance are repaired here with 20% to spare.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 0.05 -max_utilization 75
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_congestion_timing.rpt

# ANTENNA REPAIR
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $build/reports/6_antenna_grt.txt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db $build/6_grt.odb

# Detailed routing takes most of the run, so it starts only with timing
# close to met at global route.
set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow] 0] slack]
puts [format "Global route: worst setup slack %.3f ns at the slow corner" $setup]
if {$setup < -0.3} { error [format "setup is missed by %.3f ns at global route" $setup] }

# FILLER CELLS
# Placed before detailed routing, so that the router sees them. No decap
# cells, because they break Metal1 spacing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build/reports/6_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -output_drc $build/reports/6_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/6_antenna.txt
source $flow/check_ties.tcl
write_db $build/6_route.odb
