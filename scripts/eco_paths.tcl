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
read_sdc $root/flow/constraints/$mode.sdc

# PATHS
# The worst setup and hold slack of the paths through each pin and net that
# the change list touches. A net or pin with no timed path is reported as
# such, and a name that matches nothing stops the script.
proc worst {objects delay} {
  set paths [find_timing_paths -through $objects -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { return "untimed" }
  set path [lindex $paths 0]
  return [format "%.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

puts "ECO paths, $mode mode, $corner corner, [file tail $::env(DATABASE)]"
foreach name $::env(ECO_PINS) {
  set pin [get_pins $name]
  puts "pin $name setup [worst $pin max] hold [worst $pin min]"
}
foreach name $::env(ECO_NETS) {
  set net [get_nets $name]
  puts "net $name setup [worst $net max] hold [worst $net min]"
}
