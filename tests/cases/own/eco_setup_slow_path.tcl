# Bad input for make eco-setup-bad. It writes the ECO's database with
# sg13g2_dlygate4sd3_1 cells in front of its worst register input at the
# slow corner, added one at a time until that path, read without wire
# parasitics, misses setup by 0.5 ns. The setup ECO stage, run with its
# slew limit out of reach and its schedule step left out, repairs nothing,
# and its closing check must fail.
# Until runs/final5 the bad case relied on the ECO's own database missing
# setup (-0.050 ns), which a better ECO need not leave.
#
# DATABASE names the input, OUTPUT the database written.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow [file join [file dirname [info script]] .. .. .. flow]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $flow/constraints/func.sdc
set path [lindex [find_timing_paths -path_delay max -to [all_registers -data_pins] -group_path_count 1] 0]
set pin [get_property $path endpoint]
lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
set slack [get_property $path slack]
set count 0
while {$slack > -0.5} {
  if {[incr count] > 16} { error "Bad input: 16 delay cells left [get_full_name $pin] at $slack ns" }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] -buffer_name bad_delay -net_name bad_delay \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set slack [get_property [lindex [find_timing_paths -path_delay max -to [list $pin]] 0] slack]
}
puts [format "Bad input: %d delay cells in front of %s, setup slack %.3f ns without wire parasitics" \
  $count [get_full_name $pin] $slack]
write_db $::env(OUTPUT)
