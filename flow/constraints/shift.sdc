set_cmd_units -time ns -capacitance pF

# MODE
# Scan shift: both test clock muxes pass smp_clk, so every flop is on the one
# clock, and every flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# SMP_CLK
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
set_clock_uncertainty -setup 1.20 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# SCAN
set_input_delay -clock smp_clk -min 4.0 [get_ports {scan_in[*]}]
set_input_delay -clock smp_clk -max 16.0 [get_ports {scan_in[*]}]
set_output_delay -clock smp_clk -min 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock smp_clk -max 16.0 [get_ports {scan_out[*]}]

# OTHER PORTS
# The functional inputs still reach flop data pins, whose checks stand in
# shift too, and the functional outputs still toggle.
set inputs [get_ports {dig_i[*] dig_q[*] dig_marker spi_mosi}]
set_input_delay -clock smp_clk -min 4.0 $inputs
set_input_delay -clock smp_clk -max 16.0 $inputs
set outputs [get_ports {rec_data[*] rec_frame}]
set_output_delay -clock smp_clk -min 0.0 $outputs
set_output_delay -clock smp_clk -max 16.0 $outputs

# test_mode holds the chip select off the frame logic, so it reaches no
# register in shift. It still takes an input delay, because the timer lists a
# port without one as unconstrained.
set_input_delay -clock smp_clk -min 4.0 [get_ports spi_cs_n]
set_input_delay -clock smp_clk -max 16.0 [get_ports spi_cs_n]

# Falling-edge flops drive these two, so they are taken on the falling edge.
set outputs [get_ports {rec_clk spi_miso}]
set_output_delay -clock smp_clk -clock_fall -min 0.0 $outputs
set_output_delay -clock smp_clk -clock_fall -max 16.0 $outputs

source [file join [file dirname [info script]] common.tcl]
