read_db $::env(CASE_IN)
set block [ord::get_db_block]

# A spare diode joins the D net of the nearest functional flop, as a fix
# would connect it, and the list that names it goes to CASE_LIST.
set diode NULL
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_antennanp" \
      && [[$inst findITerm A] getNet] eq "NULL"} {
    set diode $inst
    break
  }
}
if {$diode eq "NULL"} { error "spare_used: no free spare diode" }
lassign [$diode getLocation] dx dy

set target NULL
set best 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} { continue }
  set pin [$inst findITerm D]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { continue }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $dx) + abs($y - $dy)}]
  if {$target eq "NULL" || $distance < $best} { set target $pin; set best $distance }
}
if {$target eq "NULL"} { error "spare_used: no flop with a D net" }

$diode setDoNotTouch 0
[$diode findITerm A] connect [$target getNet]
$diode setDoNotTouch 1
puts "spare_used: [$diode getName] joins [[$target getNet] getName]"
set list [open $::env(CASE_LIST) w]
puts $list "cell [$diode getName] sg13g2_antennanp [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]"
puts $list "connect [$diode getName]/A [[$target getNet] getName]"
close $list
write_db $::env(CASE_OUT)
