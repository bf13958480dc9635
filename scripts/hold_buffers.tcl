set limit 8.0

read_db $::env(DATABASE)

# AREAS
# Standard-cell area counts every core cell except fill. Hold buffers are
# the cells that hold repair inserts (hold*) and those of an ECO (eco_hold*).
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER"} { continue }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(eco_)?hold[0-9_]*$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr masters [$master getName]
  }
}
if {$cell_area == 0.0} { error "no standard cells in $::env(DATABASE)" }

# UTILIZATION
# Standard cells and macros over the core area, as the flow's reports and the
# specification's 56% count it; fill cells are not counted.
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}

# REPORT
set share [expr {100.0 * $hold_area / $cell_area}]
puts "Hold buffers in [file tail $::env(DATABASE)]"
puts ""
puts [format "%-24s %8s" Cell Count]
dict for {name count} $masters {
  puts [format "%-24s %8d" $name $count]
}
puts ""
puts [format "Hold buffers         %10d" $hold_count]
puts [format "Hold-buffer area     %10.0f um2" $hold_area]
puts [format "Standard-cell area   %10.0f um2" $cell_area]
puts [format "Share                %10.2f %%, limit %.1f %%" $share $limit]
puts [format "Core utilization     %10.1f %% (%.0f um2 of cells and macros in %.0f um2 of core)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {$cell_area + $macro_area}] $core_area]
if {$share >= $limit} {
  puts "Hold buffers: over the limit"
  exit 1
}
puts "Hold buffers: within the limit"
