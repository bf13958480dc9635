set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [file normalize [file dirname [info script]]/..]
set corner $::env(CORNER)

# INPUTS
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
} else {
  set database $root/build/flow/8_final.odb
}
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
} else {
  set spef [file dirname $database]/reports/clock/$corner.spef
}
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
} else {
  set sdc $root/flow/constraints/func.sdc
}

# LIBERTY
# One corner a session, as sign-off reads them.
switch $corner {
  slow { set cells slow_1p08V_125C; set pads slow_1p08V_3p0V_125C; set memories slow_1p08V_125C }
  fast { set cells fast_1p32V_m40C; set pads fast_1p32V_3p6V_m40C; set memories fast_1p32V_m55C }
  default { error "chip select check: unknown corner $corner" }
}
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${sram}_$memories.lib
}
foreach file [concat $libraries [list $database $spef $sdc]] {
  if {![file isfile $file]} {
    error "chip select check: $file is missing"
  }
}
foreach library $libraries {
  read_liberty $library
}

# DESIGN
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

set port [get_ports spi_cs_n]
set synchronizers {
  u_core.u_regs.u_cs_sync.stage1_reg/D
  u_core.u_regs.u_req_sync.stage1_reg/RESET_B
  u_core.u_regs.req_sync_reg/RESET_B
}
foreach name $synchronizers {
  if {[llength [get_pins -quiet $name]] != 1} {
    error "chip select check: no pin $name"
  }
}
foreach clock {smp_clk sck} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "chip select check: no clock $clock in $sdc"
  }
}
set period [get_property [get_clocks smp_clk] period]

proc clock_name {clock} {
  if {$clock eq ""} {
    return "none"
  }
  return [get_full_name $clock]
}

set failures {}
proc fail {item reason} {
  global failures
  lappend failures "FAIL $item: $reason"
}

set rows {}
proc row {check endpoints paths slack result} {
  global rows
  lappend rows [list $check $endpoints $paths $slack $result]
}

proc worst {slacks} {
  if {[llength $slacks] == 0} {
    return "-"
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

# PATH RECORDS
# A path search frees the path ends of the one before, so each end is read
# out into a dictionary at once. The bound is the required time plus the
# library check, which is the max delay itself when clock latency is ignored.
proc paths {args} {
  set records {}
  foreach path_end [find_timing_paths -unconstrained {*}$args] {
    set record [dict create endpoint [get_full_name [get_property $path_end endpoint]] \
      unconstrained [$path_end is_unconstrained]]
    if {![$path_end is_unconstrained]} {
      set drivers {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend drivers [get_full_name $pin]
        }
      }
      dict set record launch [clock_name [get_property $path_end startpoint_clock]]
      dict set record capture [clock_name [get_property $path_end endpoint_clock]]
      dict set record role [$path_end check_role]
      dict set record path_delay [$path_end is_path_delay]
      dict set record bound [expr {([$path_end data_required_time] + [$path_end margin]) * 1e9}]
      dict set record slack [get_property $path_end slack]
      dict set record drivers $drivers
    }
    lappend records $record
  }
  return $records
}

# Output pins along every judged path, for the parasitics row
set drivers {}
proc note_drivers {record} {
  global drivers
  foreach name [dict get $record drivers] {
    dict set drivers $name 1
  }
}

# EVERY PATH FROM THE CHIP SELECT
# The counts are far above the few dozen endpoints that the chip select
# reaches, so that no path end is left out of the lists.
set max_ends [paths -from $port -path_delay max -group_path_count 10000 -endpoint_path_count 10]
set min_ends [paths -from $port -path_delay min -group_path_count 10000 -endpoint_path_count 10]

# BOUND INTO THE SYNCHRONIZERS
# Every path is launched by the smp_clk copy of the input and ends on the
# max delay of one smp_clk period.
foreach name $synchronizers {
  set ends [paths -from $port -to [get_pins $name] -path_delay max -group_path_count 100 -endpoint_path_count 10]
  set slacks {}
  set ok 1
  if {[llength $ends] == 0} {
    fail $name "no path from spi_cs_n"
    set ok 0
  }
  foreach record $ends {
    if {[dict get $record unconstrained]} {
      fail $name "unconstrained path"
      set ok 0
      continue
    }
    note_drivers $record
    set launch [dict get $record launch]
    set slack [dict get $record slack]
    set bound [dict get $record bound]
    lappend slacks $slack
    if {$launch ne "smp_clk"} {
      fail $name "path launched by $launch"
      set ok 0
    }
    if {![dict get $record path_delay]} {
      fail $name "[dict get $record role] check against [dict get $record capture], not a max delay"
      set ok 0
    } elseif {abs($bound - $period) > 0.001} {
      fail $name [format "bound %.3f ns, not %.3f ns" $bound $period]
      set ok 0
    }
    if {$slack < 0.0} {
      fail $name [format "slack %.3f ns" $slack]
      set ok 0
    }
  }
  row bound $name [llength $ends] [worst $slacks] [expr {$ok ? "pass" : "FAIL"}]
}

# REGISTERS THE CHIP SELECT REACHES
# The walk follows nets and combinational arcs from the port whatever the
# constraints say, and stops at pins with a setup or recovery check. The
# smp_clk registers found must be exactly the three pins where the sck copy
# is cut. A register on another clock than sck would otherwise be cut or
# bounded by a path that the walk does not see.
set queue [list [sta::find_pin spi_cs_n]]
set seen {}
set checks {}
while {[llength $queue] > 0} {
  set pin [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach edge [get_timing_edges -to $pin] {
    set role [$edge role]
    if {$role in {setup recovery}} {
      set clocks [lmap clock [get_property [get_property $edge from_pin] clocks] { get_full_name $clock }]
      dict set checks [get_full_name $pin] [list $role [lsort -unique $clocks]]
    }
  }
  foreach edge [get_timing_edges -from $pin] {
    if {[$edge role] in {wire combinational {tristate enable} {tristate disable}}} {
      set next [get_property $edge to_pin]
      set key [get_full_name $next]
      if {![dict exists $seen $key]} {
        dict set seen $key 1
        lappend queue $next
      }
    }
  }
}

set smp_clk_pins {}
set sck_clears {}
set ok 1
dict for {name check} $checks {
  lassign $check role clocks
  if {[llength $clocks] == 0} {
    fail cut "$name has no clock"
    set ok 0
  } elseif {$clocks eq "sck"} {
    if {$role eq "recovery"} {
      lappend sck_clears $name
    }
  } else {
    lappend smp_clk_pins $name
  }
}
set inside 0
foreach name $smp_clk_pins {
  if {$name in $synchronizers} {
    incr inside
  } else {
    fail cut "$name on [join [lindex [dict get $checks $name] 1] {, }] is reached outside the cut"
    set ok 0
  }
}
foreach name $synchronizers {
  if {$name ni $smp_clk_pins} {
    fail cut "$name is not reached from spi_cs_n"
    set ok 0
  }
}

# The sck copy must end on sck registers only.
set crossings 0
foreach record $max_ends {
  if {[dict get $record unconstrained]} { continue }
  if {[dict get $record launch] eq "sck" && [dict get $record capture] ne "sck"} {
    fail cut "sck path to [dict get $record endpoint] on [dict get $record capture]"
    incr crossings
    set ok 0
  }
}
row cut "[llength $smp_clk_pins] smp_clk pins reached, $inside in the cut" $crossings - [expr {$ok ? "pass" : "FAIL"}]

# RECOVERY AND REMOVAL AGAINST SCK
# Every sck register that the chip select clears is checked both ways.
foreach {check ends} [list recovery $max_ends removal $min_ends] {
  set slacks {}
  set timed {}
  set ok 1
  foreach record $ends {
    if {[dict get $record unconstrained] || [dict get $record role] ne $check} { continue }
    if {[dict get $record launch] ne "sck" || [dict get $record capture] ne "sck"} { continue }
    note_drivers $record
    set slack [dict get $record slack]
    lappend slacks $slack
    dict set timed [dict get $record endpoint] 1
    if {$slack < 0.0} {
      fail $check [format "%s slack %.3f ns" [dict get $record endpoint] $slack]
      set ok 0
    }
  }
  if {[llength $slacks] == 0} {
    fail $check "no $check check from spi_cs_n on sck"
    set ok 0
  }
  foreach name $sck_clears {
    if {![dict exists $timed $name]} {
      fail $check "$name has no $check check from spi_cs_n on sck"
      set ok 0
    }
  }
  row $check "[llength $sck_clears] sck clears" [llength $slacks] [worst $slacks] [expr {$ok ? "pass" : "FAIL"}]
}

# PARASITICS
# Every net driven along the judged paths must carry extracted wire.
set ok 1
set scene [sta::cmd_scene]
dict for {name unused} $drivers {
  set net [get_nets -of_objects [sta::find_pin $name]]
  if {[$net wire_capacitance $scene max] <= 0.0} {
    fail parasitics "no wire capacitance on [get_full_name $net]"
    set ok 0
  }
}
if {[dict size $drivers] == 0} {
  fail parasitics "no driven net on the judged paths"
  set ok 0
}
row parasitics "[dict size $drivers] driven nets" - - [expr {$ok ? "pass" : "FAIL"}]

# TABLE
puts ""
puts "Chip select check, func mode, $corner corner, [file tail $database], [file tail $spef], [file tail $sdc]"
puts ""
set format "%-11s %-44s %6s %12s  %s"
puts [format $format Check Endpoints Paths "Worst slack" Result]
foreach line $rows {
  puts [format $format {*}$line]
}
puts ""
foreach line $failures {
  puts $line
}
if {[llength $failures] > 0} {
  puts "Chip select check: [llength $failures] failures"
  exit 1
}
puts "Chip select check: every item met"
