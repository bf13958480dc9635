# The sign-off fault runs this in a copy of the project, where a path that
# leaves the project would still reach the real build.
foreach path [list $::env(CASE_IN) $::env(CASE_OUT)] {
  if {[file pathtype $path] ne "relative" || ".." in [file split $path]} {
    error "move_cell: $path is not inside the project"
  }
}
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# The first logic cell by name, ten sites to the right
set names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match sg13g2_fill_* [$master getName]]} {
    dict set names [$inst getName] $inst
  }
}
set inst [dict get $names [lindex [lsort [dict keys $names]] 0]]
lassign [$inst getLocation] x y
set step [expr {10 * [[[$inst getMaster] getSite] getWidth]}]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $step}] $y
$inst setPlacementStatus $status
puts "move_cell: [$inst getName] moved [ord::dbu_to_microns $step] um to the right"

write_db $::env(CASE_OUT)
