set_cmd_units -time ns -capacitance pF

# MODE
# Functional mode: the test clock muxes pass the divided clock and the SPI
# pad, and the flops take their functional inputs. The kit's scan flops check
# SCD whatever SCE is, so the shift paths keep their hold checks here too.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# SMP_CLK
create_clock -name smp_clk -period 10.0 [get_ports smp_clk]
set_clock_uncertainty -setup 0.30 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# OUT_CLK
# The divided clock is defined on the test clock mux behind the divider flop,
# because a clock on the flop's own output stops the tree builder.
create_generated_clock -name out_clk -source [get_ports smp_clk] -divide_by 2 \
    [get_pins -hierarchical *u_out_mux.u_mux/X]
set_clock_uncertainty -setup 0.60 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# REC_CLK
# Forwarded from a falling-edge flop that samples the inverted divider, so it
# rises on the smp_clk fall 15 ns after out_clk rises (master edges 4, 6, 8).
create_generated_clock -name rec_clk -source [get_ports smp_clk] -edges {4 6 8} \
    [get_ports rec_clk]
set_clock_uncertainty -setup 0.60 [get_clocks rec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rec_clk]

# SCK
create_clock -name sck -period 40.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.20 [get_clocks sck]
set_clock_uncertainty -hold 0.05 [get_clocks sck]

# Case analysis already blocks smp_clk at the SPI clock mux, but the timer's
# own clock check still counts it there. Disable the arc it would take.
set_disable_timing -from A1 -to X [get_cells -hierarchical *u_sck_mux.u_mux]

# SCK AND SMP_CLK CROSSINGS
# The request and ready levels pass two-flop synchronizers, and the fields
# they qualify are held for a whole SPI frame. Bound every crossing path to
# one smp_clk period, clock latency aside, and drop its hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks sck] -to [get_clocks smp_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks sck]
set_false_path -hold -from [get_clocks sck] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks sck]

# DIGITIZER
set digitizer [get_ports {dig_i[*] dig_q[*] dig_marker}]
set_input_delay -clock smp_clk -min 1.0 $digitizer
set_input_delay -clock smp_clk -max 5.5 $digitizer

# RECORDER
# Double data rate against the forwarded clock, both edges. The timer takes
# the path to rec_clk as the clock's own source and checks nothing there, but
# without an output delay check_setup lists the pin as unconstrained.
set_output_delay -clock smp_clk -clock_fall -min 0.0 [get_ports rec_clk]
set_output_delay -clock smp_clk -clock_fall -max 0.0 [get_ports rec_clk]
set recorder [get_ports {rec_data[*] rec_frame}]
set_output_delay -clock rec_clk -min -1.5 $recorder
set_output_delay -clock rec_clk -max 4.0 $recorder
set_output_delay -clock rec_clk -clock_fall -min -1.5 -add_delay $recorder
set_output_delay -clock rec_clk -clock_fall -max 4.0 -add_delay $recorder

# SPI
# Mode 0: the host changes MOSI on the falling edge and samples MISO on the
# rising one. The chip select has the same budget, and the release of the
# frame logic's clear is timed for recovery and removal against sck.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock sck -clock_fall -min 16.0 $spi_inputs
set_input_delay -clock sck -clock_fall -max 16.0 $spi_inputs
set_output_delay -clock sck -min 0.0 [get_ports spi_miso]
set_output_delay -clock sck -max 2.0 [get_ports spi_miso]

# CHIP SELECT INTO THE SMP_CLK SYNCHRONIZERS
# The chip select also feeds the chip select synchronizer and clears the
# request synchronizer, both on smp_clk. It is launched by the sck falling
# edge with the 16 ns input delay above, and it must reach these pins by the
# sck rising edge that samples it in the frame logic, half an sck period
# (20 ns) after that falling edge: the smp_clk side then sees the frame no
# later than the frame logic does. Bound the paths to 20 ns from the sck edge,
# input delay included and clock latency aside, and drop their hold checks,
# since the synchronizers take the level at any time. No smp_clk copy of the
# input delay is kept: the sck bound holds the pin-to-pin delay to 4 ns,
# tighter than the 10 ns that such a copy gave the other asynchronous inputs.
set chip_select [get_ports spi_cs_n]
set synchronizers [get_pins {u_core.u_regs.u_cs_sync.stage1_reg/D u_core.u_regs.u_req_sync.stage1_reg/RESET_B u_core.u_regs.req_sync_reg/RESET_B}]
set_max_delay 20.0 -ignore_clock_latency -from $chip_select -to $synchronizers
set_false_path -hold -from $chip_select -to $synchronizers

# SCAN
set_input_delay -clock smp_clk -min 1.0 [get_ports {scan_in[*]}]
set_input_delay -clock smp_clk -max 4.0 [get_ports {scan_in[*]}]
set_output_delay -clock smp_clk -min 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock smp_clk -max 4.0 [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] common.tcl]
