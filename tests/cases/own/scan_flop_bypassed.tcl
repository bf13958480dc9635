read_db $::env(CASE_IN)
set block [ord::get_db_block]

# A functional flop of chain 2 taken out of its chain: the next flop takes
# its scan input, and the flop shifts into itself as before the stitch.
set flops {}
set file [open $::env(CASE_CHAINS)]
foreach line [split [read $file] "\n"] {
    set fields [split $line " "]
    if {[llength $fields] == 3 && [lindex $fields 0] eq "2" && [lindex $fields 1] ne "lockup"} {
        lappend flops [string map {\\ {}} [lindex $fields 2]]
    }
}
close $file

# The listing may give names without the escapes that the database keeps.
set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set chosen NULL
foreach name [lrange $flops 10 end] {
    set flop [dict get $by_name $name]
    if {[string match spare_* $name]} { continue }
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            set chosen $flop
            set next $iterm
        }
    }
    if {$chosen ne "NULL"} { break }
}
if {$chosen eq "NULL"} { error "scan_flop_bypassed: no flop of chain 2 feeds the next one directly" }

set scan_input [$chosen findITerm SCD]
set previous [$scan_input getNet]
$next disconnect
$next connect $previous
$scan_input disconnect
$scan_input connect [[$chosen findITerm Q] getNet]
puts "scan_flop_bypassed: [$chosen getName] left out of chain 2"

write_db $::env(CASE_OUT)
