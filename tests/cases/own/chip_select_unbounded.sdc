set func [file normalize [file join [file dirname [info script]] ../../../flow/constraints/func.sdc]]
set channel [open $func]
set text [read $channel]
close $channel

# Drop the max delay on the chip select synchronizers. The smp_clk copy of
# spi_cs_n then falls back to ordinary setup and recovery checks there.
if {[regsub -all -line {^set_max_delay .*-from \$chip_select -to \$synchronizers\n} $text {} text] != 1} {
  error "no max delay on the chip select in $func"
}

# func.sdc finds common.tcl next to itself.
info script $func
eval $text
