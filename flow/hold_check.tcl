set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow [file dirname [info script]]
set corner $::env(CORNER)
set mode $::env(MODE)
set margin $::env(HOLD_MARGIN)

# ONE CORNER, ONE MODE
# Sign-off reads each corner in a session of its own. With both loaded, the
# divided clock takes the slow latency up to its divider at the fast corner.
switch $corner {
  slow { set cells slow_1p08V_125C; set pads slow_1p08V_3p0V_125C; set memories slow_1p08V_125C }
  fast { set cells fast_1p32V_m40C; set pads fast_1p32V_3p6V_m40C; set memories fast_1p32V_m55C }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$memories.lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $flow/constraints/$mode.sdc

# ENDPOINTS UNDER THE MARGIN
# The paths are read out before the setup lookups, which free them.
set entries {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  lappend entries [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set file [open $::env(ENDPOINTS) w]
foreach entry $entries {
  lassign $entry name slack
  set setup [get_property [lindex [find_timing_paths -path_delay max -to [sta::find_pin $name]] 0] slack]
  puts $file [format "%s %.4f %.4f" $name $slack $setup]
}
close $file
set count [llength $entries]
puts [format "Hold check %s %s: %d endpoints under %.3f ns, worst hold %.4f ns, worst setup %.4f ns" \
  $mode $corner $count $margin [sta::worst_slack -min] [sta::worst_slack -max]]
