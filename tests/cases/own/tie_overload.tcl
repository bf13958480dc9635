read_db $::env(CASE_IN)
set block [ord::get_db_block]

proc loads {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { return [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm] }
  }
}

# A shared tie with eight pins takes a ninth from its nearest neighbour,
# a tie over 200 um away takes another pin of that neighbour, and a third
# pin of that neighbour goes onto the ground rail.
set full NULL
set ties {}
foreach inst [$block getInsts] {
  if {![regexp {^tie_high_[0-9]+$} [$inst getName]]} { continue }
  lappend ties $inst
  if {$full eq "NULL" && [llength [loads $inst]] == 8} { set full $inst }
}
if {$full eq "NULL"} { error "tie_overload: no shared tie with eight pins" }
lassign [$full getLocation] fx fy
set donor ""
set distant NULL
foreach tie $ties {
  if {$tie eq $full} { continue }
  lassign [$tie getLocation] x y
  set distance [expr {abs($x - $fx) + abs($y - $fy)}]
  if {[llength [loads $tie]] >= 3 && ($donor eq "" || $distance < [lindex $donor 0])} { set donor [list $distance $tie] }
  if {$distance > [ord::microns_to_dbu 200] && $distant eq "NULL"} { set distant $tie }
}
set donor [lindex $donor 1]
foreach tie [list $full $distant] {
  set moved [lindex [loads $donor] 0]
  $moved disconnect
  $moved connect [[lindex [loads $tie] 0] getNet]
  puts "tie_overload: [$tie getName] takes [[$moved getInst] getName] from [$donor getName]"
}

set railed [lindex [loads $donor] 0]
$railed disconnect
$railed connect [$block findNet VSS]
puts "tie_overload: [[$railed getInst] getName] leaves [$donor getName] for VSS"

write_db $::env(CASE_OUT)
