proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# Spares and ties go in after legalisation, straight into free sites, so
# that no legaliser moves them away from their pins or their cluster. In a
# dense channel below a bank the legaliser had put a tie 79 um from its pin.
# Each row keeps its placed cells as intervals in order.
proc read_free_sites {} {
  global row_cells row_segments row_height
  set block [ord::get_db_block]
  set row_cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
  dict for {bottom cells} $row_cells {
    dict set row_cells $bottom [lsort -integer -index 0 $cells]
  }
  set row_segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
}

# Places the cell on the free run of sites nearest (x, y) that takes it,
# within 20 rows and 75 um either way, and returns where its output pin is.
# A larger width keeps the sites beside it free for a neighbour.
proc place_free {inst x y status {width ""}} {
  global row_cells row_segments row_height
  if {$width eq ""} { set width [[$inst getMaster] getWidth] }
  set best ""
  set bound [dbu 75.0]
  set centre [expr {int(round(double($y) / $row_height))}]
  for {set step 0} {$step <= 40} {incr step} {
    set bottom [expr {($centre + ($step % 2 ? ($step + 1) / 2 : -$step / 2)) * $row_height}]
    if {![dict exists $row_segments $bottom]} { continue }
    set rise [expr {abs($bottom - $y)}]
    if {$rise >= $bound} { continue }
    set cells [expr {[dict exists $row_cells $bottom] ? [dict get $row_cells $bottom] : {}}]
    foreach segment [dict get $row_segments $bottom] {
      lassign $segment x0 x1 site orient
      if {$x1 < $x - $bound || $x0 > $x + $bound} { continue }
      set first [expr {max([lsearch -sorted -integer -index 0 -bisect $cells [expr {$x - $bound}]], 0)}]
      set start [expr {$first > 0 ? max($x0, [lindex $cells $first-1 1]) : $x0}]
      foreach cell [concat [lrange $cells $first end] [list [list $x1 $x1]]] {
        lassign $cell cell_x0 cell_x1
        set end [expr {min($cell_x0, $x1)}]
        if {$end - $width >= $start} {
          set low [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
          set high [expr {$x0 + (($end - $width - $x0) / $site) * $site}]
          if {$low <= $high} {
            set left [expr {$x0 + int(round(double($x - $x0) / $site)) * $site}]
            set left [expr {min(max($left, $low), $high)}]
            set cost [expr {abs($left - $x) + $rise}]
            if {$cost < $bound} {
              set best [list $left $bottom $orient]
              set bound $cost
            }
          }
        }
        set start [expr {max($start, $cell_x1)}]
        if {$start >= $x1 || $start > $x + $bound} { break }
      }
    }
  }
  if {$best eq ""} { error "no free site for [$inst getName] near ([um $x], [um $y])" }

  lassign $best left bottom orient
  set cells [expr {[dict exists $row_cells $bottom] ? [dict get $row_cells $bottom] : {}}]
  lappend cells [list $left [expr {$left + $width}]]
  dict set row_cells $bottom [lsort -integer -index 0 $cells]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus $status
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [lrange [$iterm getAvgXY] 1 2] }
  }
  return [list $left $bottom]
}

# Frees the sites of a cell that is moved or removed.
proc release_site {inst} {
  global row_cells
  set box [$inst getBBox]
  set bottom [$box yMin]
  if {![dict exists $row_cells $bottom]} { return }
  dict set row_cells $bottom [lsearch -all -inline -not -exact [dict get $row_cells $bottom] [list [$box xMin] [$box xMax]]]
}
