read_db $::env(CASE_IN)
set block [ord::get_db_block]

# The delay cells (delay gates or buffers) that earlier rounds put in front
# of one leaf driver are all taken out, and the driver goes back onto the
# net above them, so that the leaf comes early by its whole lift, more than
# the smallest delay cell adds. The leaf with the longest chain is taken.
# Until runs/final14 the case took out only the smallest such cell; there
# it took a buffer in front of a leaf lifted in round 2 against a latest
# sink 0.1 ns later than the final one, the leaf then came 0.5 ns ahead of
# the latest sink or less, no round would lift it, and the check failed for
# want of a bad input.
proc delay_chain {driver} {
  set chain {}
  set net [[$driver findITerm A] getNet]
  while {1} {
    set above NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set above [$iterm getInst] }
    }
    if {$above eq "NULL"} { break }
    if {![string match eco_leaf_delay* [$above getName]] || [string match eco_leaf_delay_driver* [$above getName]]} { break }
    if {![regexp {^sg13g2_(dlygate|buf_)} [[$above getMaster] getName]]} { break }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads != 1} { break }
    lappend chain $above
    set net [[$above findITerm A] getNet]
  }
  return [list $chain $net]
}
set choice NULL
set best {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match eco_leaf_delay_driver* [$inst getName]]} { continue }
  lassign [delay_chain $inst] chain top
  if {[llength $chain] > [llength [lindex $best 0]]} {
    set choice $inst
    set best [list $chain $top]
  }
}
if {$choice eq "NULL"} { error "eco_leaf_bypassed: no delay cell in front of a leaf driver" }

lassign $best chain top
set iterm [$choice findITerm A]
$iterm disconnect
$iterm connect $top
puts "eco_leaf_bypassed: [join [lmap cell $chain {format "%s (%s)" [$cell getName] [[$cell getMaster] getName]}] {, }]\
 taken out in front of [$choice getName]"
foreach cell $chain {
  set output [[$cell findITerm X] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}
write_db $::env(CASE_OUT)
