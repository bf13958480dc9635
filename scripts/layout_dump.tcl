read_db $::env(PICTURE_DB)
source [file dirname [info script]]/../flow/layers.tcl
set out $::env(PICTURE_DIR)
file mkdir $out
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc box_line {kind box {label ""}} {
  return [format "%s %.2f %.2f %.2f %.2f %s" $kind [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]] $label]
}

# INSTANCES
# Registers keep their unit's name, so they are drawn in the unit's colour.
# The capture registers take the name of the core's cap_* nets.
set file [open $out/instances.txt w]
puts $file [box_line die [$block getDieArea]]
puts $file [box_line core [$block getCoreArea]]
# Spare cells (named spare_*) are a class of their own, for the spare picture.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    puts $file [box_line spare [$inst getBBox] [$master getName]]
  } elseif {[$master isBlock]} {
    regexp {(u_[a-z_0-9]+)\.u_macro$} [$inst getName] -> label
    puts $file [box_line macro [$inst getBBox] $label]
  } elseif {[$master isPad]} {
    puts $file [box_line pad [$inst getBBox]]
  } elseif {[$master isSequential] && [regexp {^u_core\.u_([a-z]+)} [$inst getName] -> unit]} {
    puts $file [box_line $unit [$inst getBBox]]
  } elseif {[$master isSequential] && [string match u_core.cap_* [$inst getName]]} {
    puts $file [box_line capture [$inst getBBox]]
  } elseif {[$master isCore]} {
    puts $file [box_line logic [$inst getBBox]]
  }
}
close $file

# ESTIMATED CONGESTION
# The heat map is only computed once a picture has shown it.
save_image -width 100 -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] $out/rudy.png
gui::dump_heatmap RUDY $out/rudy.csv
