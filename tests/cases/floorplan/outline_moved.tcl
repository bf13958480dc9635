# The floorplan as written, with a die and core one site column wider than
# the script asks for, as a netlist that outgrew the held width would make.
rename initialize_floorplan initialize_floorplan_as_asked
proc initialize_floorplan {args} {
  set die [expr {[lsearch $args -die_area] + 1}]
  set core [expr {[lsearch $args -core_area] + 1}]
  lset args $die 2 [expr {[lindex $args $die 2] + 1.0}]
  lset args $core 2 [expr {[lindex $args $core 2] + 0.48}]
  initialize_floorplan_as_asked {*}$args
}
source flow/floorplan.tcl
