set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow [file join [file dirname [info script]] .. flow]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(DATABASE)
source $flow/layers.tcl
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1
read_sdc $flow/constraints/func.sdc

set clock_drivers {}
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set clock_drivers [[$iterm getInst] getName] 1 }
  }
}
if {[dict size $clock_drivers] == 0} { error "no clock nets found in $::env(DATABASE)" }

# STANDARD CELLS
# The rules and their order are those of scripts/area_by_class.tcl, so that
# the power table and the area table count the same cells in each class.
proc class_of {inst} {
  global clock_drivers
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} { return [expr {[string match sg13g2_antenna* $master] ? "spare diode" : "spare"}] }
  if {[string match *u_metal_bit* $name]} { return revision }
  if {[string match sg13g2_tie* $master]} { return tie }
  if {[string match sg13g2_antenna* $master]} { return diode }
  if {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf)} $master] && [dict exists $clock_drivers $name]} { return "clock tree" }
  if {[string match hold* $name] || [string match eco_hold* $name]} { return hold }
  if {[regexp {^sg13g2_(s?df)} $master]} { return flop }
  if {[regexp {^sg13g2_dl[hl]} $master]} { return latch }
  if {[regexp {^sg13g2_s?lgcp} $master]} { return "clock gate" }
  return logic
}

# MACROS, PAD RING AND FILLERS
proc full_class_of {inst} {
  set master [$inst getMaster]
  set name [[$inst getMaster] getName]
  if {[$master isBlock]} { return sram }
  if {[$master isPad] || [regexp {^(sg13g2_IOPad|sg13g2_Filler|sg13g2_Corner|bondpad_)} $name]} { return pad }
  if {[$master isFiller] || [regexp {^sg13g2_(fill|decap)} $name]} { return filler }
  if {![string match CORE* [$master getType]]} { return "other [$master getType]" }
  return [class_of $inst]
}

# LISTING
set out [open $::env(LISTING) w]
puts $out "instance\tmaster\tclass\tclock_net\tpins"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set pins {}
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    lappend pins "[[$iterm getMTerm] getName]:$direction:[$net getName]"
    if {$direction eq "out" && [dict exists $clock_nets [$net getName]]} { set drives_clock 1 }
  }
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] [full_class_of $inst] $drives_clock [join $pins " "]] \t]
  incr count
}
close $out
puts "INSTANCES $count written to $::env(LISTING)"
