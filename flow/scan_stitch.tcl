set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 4

# PAD NETS
set ports [list test_mode]
for {set k 0} {$k < $chain_count} {incr k} {
    lappend ports "scan_in\[$k\]" "scan_out\[$k\]"
}
set pad_nets {}
foreach port $ports {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set pad [$iterm getInst]
        if {![[$pad getMaster] isPad]} continue
        set pin [expr {[string match scan_out* $port] ? "c2p" : "p2c"}]
        dict set pad_nets $port [[$pad findITerm $pin] getNet]
    }
    if {![dict exists $pad_nets $port]} {
        error "scan_stitch: no pad behind $port"
    }
}

# CHAIN TAILS
# Each scan_out pad is fed by an AND of test_mode and a tied input, which
# takes the end of its chain.
set tails {}
for {set k 0} {$k < $chain_count} {incr k} {
    set tail NULL
    foreach iterm [[dict get $pad_nets "scan_out\[$k\]"] getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne [dict get $pad_nets test_mode]} {
                set tail $pin
            }
        }
    }
    if {$tail eq "NULL"} {
        error "scan_stitch: scan_out\[$k\] is not fed by an AND with test_mode"
    }
    lappend tails $tail
}

# FLOPS BY CLOCK BRANCH
# A branch is the net on the flops' clock pins. It takes the falling edge if
# an odd number of inverters lies between it and a pad, mux or clock gate.
set falling {}
set branches {}
set follower {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {![dict exists $falling $clock]} {
        set edge 0
        set net $clock
        while {$net ne "NULL"} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL"} break
            set master [[$driver getMaster] getName]
            if {[string match sg13g2_inv_* $master]} {
                set edge [expr {!$edge}]
            } elseif {![string match sg13g2_buf_* $master]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        dict set falling $clock $edge
    }
    dict lappend branches $clock $inst

    # A flop whose Q feeds only the D pin of another flop on its branch (the
    # first stage of a synchronizer, say) keeps that flop right behind it, so
    # that no chain ends on it and its Q reaches no other flop.
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        set other [[lindex $loads 0] getInst]
        if {[string match sg13g2_sdf* [[$other getMaster] getName]] && [[$other findITerm CLK] getNet] eq $clock} {
            dict set follower $inst $other
        }
    }
}

# ORDER
# Flops follow a serpentine over the die in bands of 50 um, one branch at a
# time. Falling-edge branches go first, because such a flop must never take
# its scan input from a rising-edge flop.
set band [ord::microns_to_dbu 50]
set width [[$block getDieArea] xMax]
set targets {}
dict for {flop other} $follower {
    dict set targets $other 1
}
set ranked {}
dict for {clock insts} $branches {
    set keys {}
    set sum 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row * $width + ($row % 2 ? $width - $x : $x)}]
        lappend keys [list $key $inst]
        set sum [expr {$sum + $key}]
    }
    set order {}
    set placed {}
    foreach pass {heads rest} {
        foreach entry [lsort -real -index 0 $keys] {
            set inst [lindex $entry 1]
            if {[dict exists $placed $inst] || ($pass eq "heads" && [dict exists $targets $inst])} continue
            while {$inst ne "" && ![dict exists $placed $inst]} {
                dict set placed $inst 1
                lappend order $inst
                set inst [expr {[dict exists $follower $inst] ? [dict get $follower $inst] : ""}]
            }
        }
    }
    lappend ranked [list [expr {1 - [dict get $falling $clock]}] [expr {$sum / [llength $insts]}] $order]
}
set order {}
foreach group [lsort -integer -index 0 [lsort -real -index 1 $ranked]] {
    lappend order {*}[lindex $group 2]
}

# CUTS
# Chains are balanced to one flop, and a cut moves on past a flop that keeps
# a follower.
set cuts {0}
for {set k 1} {$k <= $chain_count} {incr k} {
    set cut [expr {($k * [llength $order] + $chain_count - 1) / $chain_count}]
    while {$cut < [llength $order] && [dict exists $follower [lindex $order [expr {$cut - 1}]]]} {
        incr cut
    }
    lappend cuts $cut
}

# STITCH
# A lockup latch, open while the launching branch is low, goes in wherever a
# chain moves to another branch of the same edge. The tie-high cells of the
# metal revision bits are dont-touch and never serve the latches.
set tie_high NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi" && ![$inst isDoNotTouch]} {
        set tie_high [[$inst findITerm L_HI] getNet]
    }
}
if {$tie_high eq "NULL"} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
    set tie_high [odb::dbNet_create $block scan_lockup_tie_high]
    [$tie findITerm L_HI] connect $tie_high
}
set lockups 0
set listing {}
for {set k 0} {$k < $chain_count} {incr k} {
    set previous [dict get $pad_nets "scan_in\[$k\]"]
    set previous_flop NULL
    foreach flop [lrange $order [lindex $cuts $k] [expr {[lindex $cuts [expr {$k + 1}]] - 1}]] {
        set clock [[$flop findITerm CLK] getNet]
        if {$previous_flop ne "NULL"} {
            set previous_clock [[$previous_flop findITerm CLK] getNet]
            if {[dict get $falling $clock] && ![dict get $falling $previous_clock]} {
                error "scan_stitch: [$flop getName] takes the falling edge but follows a rising-edge flop"
            }
            if {$clock ne $previous_clock && [dict get $falling $clock] == [dict get $falling $previous_clock]} {
                set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$lockups"]
                set net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
                [$latch findITerm D] connect $previous
                [$latch findITerm GATE_N] connect $previous_clock
                [$latch findITerm RESET_B] connect $tie_high
                [$latch findITerm Q] connect $net
                $latch setLocation {*}[$previous_flop getLocation]
                $latch setPlacementStatus PLACED
                lappend listing "$k lockup [$latch getName]"
                set previous $net
                incr lockups
            }
        }
        set scan_input [$flop findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        lappend listing "$k [expr {[dict get $falling $clock] ? "fall" : "rise"}] [string map {\\ {}} [$flop getName]]"
        set previous [[$flop findITerm Q] getNet]
        set previous_flop $flop
    }
    set tail [lindex $tails $k]
    $tail disconnect
    $tail connect $previous
}

# REPORT
set file [open [file join $::env(FLOW_BUILD) scan_chains.txt] w]
puts $file [join $listing "\n"]
close $file
for {set k 0} {$k < $chain_count} {incr k} {
    puts "scan_stitch: chain $k has [expr {[lindex $cuts [expr {$k + 1}]] - [lindex $cuts $k]}] flops"
}
puts "scan_stitch: $lockups lockup latches, [dict size $branches] clock branches"
