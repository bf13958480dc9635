[tasks]
prove
reach

[options]
prove: mode prove
prove: depth 24
reach: mode cover
reach: depth 24

# The tone commit compares a 64-bit time, and the installed Yices can pass a
# false property on wide sums, so the proof runs on z3.
[engines]
smtbmc z3

[script]
read_slang --top rsr_tracker rsr_pkg.sv rsr_clock_gate.sv cell_stubs.sv rsr_sram_1p64x64.sv rsr_nco_table.sv rsr_nco_mixer.sv rsr_tracker_update.sv rsr_record_writer.sv rsr_tracker_queue.sv rsr_tracker.sv queue_overwrite_check.sv
prep -top rsr_tracker
chformal -remove t:$check a:src=*queue_overwrite_check* %d
flatten

# Every register behind a clock gate is cut free, so that one step is one
# smp_clk edge for the rest and the gated state may take any value.
select -set gated t:sg13g2_slgcp_1 %x:+[GCLK] %co:+[CLK] t:*dff* %i
cutpoint @gated
cutpoint -blackbox

[files]
../../../rtl/rsr_pkg.sv
../../../rtl/rsr_clock_gate.sv
cell_stubs.sv
../../../rtl/rsr_sram_1p64x64.sv
../../../rtl/rsr_nco_table.sv
../../../rtl/rsr_nco_mixer.sv
../../../rtl/rsr_tracker_update.sv
../../../rtl/rsr_record_writer.sv
../../../rtl/rsr_tracker_queue.sv
../../../rtl/rsr_tracker.sv
queue_overwrite_check.sv
