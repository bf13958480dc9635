read_db $::env(CASE_IN)
set block [ord::get_db_block]

set highs {}
foreach inst [$block getInsts] {
  if {[string match *u_metal_bit*u_tie_high [$inst getName]]} { lappend highs [$inst getName] }
}
set highs [lsort $highs]
if {[llength $highs] < 2} { error "metal_bit_moved: [llength $highs] metal revision bits" }

# The first bit loses its tie-high cell.
set lost [$block findInst [lindex $highs 0]]
set net [[$lost findITerm L_HI] getNet]
$lost setDoNotTouch 0
if {$net ne "NULL"} { $net setDoNotTouch 0 }
odb::dbInst_destroy $lost
if {$net ne "NULL"} { $net setDoNotTouch 1 }

# The loads of the second bit move to a new tie cell beside them, as tie
# repair would do. Both named cells stay, and neither drives the bit.
set name [lindex $highs 1]
foreach cell [list [$block findInst $name] [$block findInst [regsub {u_tie_high$} $name u_tie_low]]] {
  foreach iterm [$cell getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $loads] == 0} { continue }
    $net setDoNotTouch 0
    set repair [odb::dbInst_create $block [$cell getMaster] metal_bit_repair]
    set repair_net [odb::dbNet_create $block metal_bit_repair_net]
    [$repair findITerm [[$iterm getMTerm] getName]] connect $repair_net
    lassign [[lindex $loads 0] getInst] load
    $repair setLocation {*}[$load getLocation]
    $repair setPlacementStatus PLACED
    foreach load $loads {
      $load disconnect
      $load connect $repair_net
    }
    $net setDoNotTouch 1
  }
}
global_connect
puts "metal_bit_moved: [lindex $highs 0] removed, the bit of $name moved to metal_bit_repair"

write_db $::env(CASE_OUT)
