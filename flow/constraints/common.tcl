# ASYNCHRONOUS INPUTS
# rst_n and rec_ready enter through synchronizers. Bound each path from the
# pin and drop the hold checks. The zero input delay only gives the paths a
# launch clock, without which the timer lists the synchronizer inputs as
# unconstrained.
set asynchronous [get_ports {rst_n rec_ready}]
set_input_delay -clock smp_clk 0.0 $asynchronous
set_max_delay 10.0 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
