read_db $::env(DATABASE)
set block [ord::get_db_block]

set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}
set file [open $::env(LISTING) w]
puts $file "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
puts $file "core [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]"
foreach line [lsort $lines] { puts $file "inst $line" }
close $file
