include = "signoff/donegal_rsr.limits.toml"

# DRC with the kit's extra rules takes about an hour on a die of this size,
# so every tool time-out is tripled.
patience = 3

# Paths stay relative to the project, because the fault below writes into
# the ECO's database in a copy of the project.
[vars]
release = "build/flow/8_final.odb"
eco = "build/flow/eco_metal"
synth = "build/flow/eco_metal/1_synth.v"

# VIEWS
# The metal-only ECO's database and GDS, and the RTL with the same change
# synthesized by make eco-metal-rtl
[files]
synth = "$synth"
odb = "$eco/8_final.odb"
gds = "$eco/8_final.gds"

# METAL ONLY
[frozen]
start = "$release"
keep = ["base_layers", "placement", "outline", "pins"]

[[fault]]
name = "moved_cell"
build = "CASE_IN=$eco/8_final.odb CASE_OUT=$eco/8_final.odb openroad -exit -no_init -threads 2 tests/cases/eco_metal/move_cell.tcl"
fails = "frozen"

# PAD LIBRARIES
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAM MACROS
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# OUTPUT PADS AND SCHEDULED CLOCKS
# As in signoff/donegal_rsr.toml, so that the trial's timing is judged as
# the release's.
[[timing.macro_pin]]
name = ["u_pad_e_rec_clk.u_io/pad", "g_pad_e_rec_data*.u_pad.u_io/pad", "u_pad_e_rec_frame.u_io/pad", "u_pad_s_spi_miso.u_io/pad", "g_pad_s_scan_out*.u_pad.u_io/pad"]
reason = "The 30 mA output pads drive the 10 pF board load, which is above their rated 2.6 pF but inside the 30 pF range of their delay tables."

[[timing.offset]]
name = ["u_core.cap_*_reg", "core_rec_clk_reg"]
reason = "The digitizer capture flops are clocked early for hold at the pins, and the rec_clk phase flop is clocked apart from the other falling-edge sinks, at the arrival that centres the recorder window at the pins (flow/skew_schedule.tcl)."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in at the floorplan and the chains are stitched after global placement, so the synthesized netlist has neither."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches hold the scan data for half a cycle where a chain moves from one clock branch to another."
