# Prints the [power] feed points of signoff/donegal_rsr.toml: one point on
# each supply strap that leaves the core ring for the pad ring, where the
# pads' own supply rails take it up. The pad cells are black boxes to the
# drop analysis, so their rails count as ideal and these points as the
# sources. Usage: DATABASE=build/flow/4_place.odb openroad -exit -no_init
# scripts/supply_feeds.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      # A strap that ends under the pads: its end 1 um inside the wire.
      if {[$box xMin] < [$core xMin] - 60000 && ([$box yMax] - [$box yMin]) < 40000} {
        lappend points [format {["%s", %.1f, %.2f]} $layer [expr {[$box xMin] / 1000.0 + 1.0}] $y]
      } elseif {[$box xMax] > [$core xMax] + 60000 && ([$box yMax] - [$box yMin]) < 40000} {
        lappend points [format {["%s", %.1f, %.2f]} $layer [expr {[$box xMax] / 1000.0 - 1.0}] $y]
      } elseif {[$box yMin] < [$core yMin] - 60000 && ([$box xMax] - [$box xMin]) < 40000} {
        lappend points [format {["%s", %.2f, %.1f]} $layer $x [expr {[$box yMin] / 1000.0 + 1.0}]]
      } elseif {[$box yMax] > [$core yMax] + 60000 && ([$box xMax] - [$box xMin]) < 40000} {
        lappend points [format {["%s", %.2f, %.1f]} $layer $x [expr {[$box yMax] / 1000.0 - 1.0}]]
      }
    }
  }
  if {[llength $points] == 0} { error "no strap of $name reaches the pads" }
  puts "sources.$name = \[[join [lsort -dictionary $points] {, }]\]"
}
