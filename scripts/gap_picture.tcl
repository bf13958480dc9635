read_db $::env(DATABASE)
set block [ord::get_db_block]
set feeds [expr {[info exists ::env(FEEDS)] ? $::env(FEEDS) : {macro_feed22 macro_feed21 macro_feed6}}]

# NETS
# The input net of each feed in a highlight colour of its own, in the order
# given, and every other net hidden.
set group 0
foreach feed $feeds {
  set inst [$block findInst $feed]
  if {$inst eq "NULL"} { error "no $feed in $::env(DATABASE)" }
  set net [[$inst findITerm A] getNet]
  select -type Net -name [$net getName] -highlight $group
  select -type Inst -name $feed -highlight $group
  puts "$feed input [$net getName] in highlight group $group"
  incr group
}

# VIEW
# The record buffer with state bank B and the gap between them.
set area [expr {[info exists ::env(AREA)] ? $::env(AREA) : {1150 1130 2060 1400}}]
foreach {name value} {
  "Nets/Signal" false "Nets/Clock" false "Nets/Power" false "Nets/Ground" false
  "Instances/StdCells" false "Instances/Std Cells" false "Instances/Standard Cells" false
  "Instances/Physical" false "Tracks/Pref" false "Tracks/Non Pref" false
} {
  # The names of the controls differ between OpenROAD versions.
  if {[catch {gui::set_display_controls $name visible $value}]} { puts "No display control $name" }
}
save_image -area $area -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1400}] \
  $::env(PICTURE)
puts "Picture of ($area) um in $::env(PICTURE)"
exit
