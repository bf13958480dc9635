include = "signoff/donegal_rsr.limits.toml"

# DRC with the kit's extra rules takes about an hour on a die of this size,
# so every tool time-out is tripled.
patience = 3

[vars]
stage = "8_final"

# VIEWS
[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$stage.gds"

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

# PADS
[[timing.macro_pin]]
name = ["u_pad_e_rec_clk.u_io/pad", "g_pad_e_rec_data*.u_pad.u_io/pad", "u_pad_e_rec_frame.u_io/pad", "u_pad_s_spi_miso.u_io/pad", "g_pad_s_scan_out*.u_pad.u_io/pad"]
reason = "The 30 mA output pads drive the 10 pF board load, which is above their rated 2.6 pF but inside the 30 pF range of their delay tables."

# SCHEDULED CLOCK OFFSETS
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

# ASYNCHRONOUS INPUTS
# The shift mode needs no entry of its own, because a mode that only shifts
# the chains is not searched and an entry limited to it would match nothing.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The chip reset is asserted asynchronously and released through the two-flop reset synchronizer of each domain."

[[crossing]]
scheme = "synchroniser"
from = ["rec_ready"]
to = ["u_core.u_framer.u_ready_sync.stage1_reg"]
reason = "The recorder drives rec_ready with no relation to our clocks, so it passes a two-flop synchronizer on out_clk."

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_regs.u_cs_sync.stage1_reg"]
reason = "The chip select level is synchronized on smp_clk, where it arms the register side after reset. The path is bounded to 20 ns from the sck falling edge that launches the chip select, its 16 ns input delay included, so that it arrives by the sck rising edge that samples it in the frame logic."

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_regs.u_req_sync.stage1_reg", "u_core.u_regs.req_sync_reg"]
reason = "The chip select also clears the request synchronizer, whose input is still low whenever the clear is released, so the release cannot go metastable. The clear is bounded to 20 ns from the sck falling edge like the synchronizer input."

# SCK AND SMP_CLK
[[crossing]]
scheme = "synchroniser"
from = ["u_core.spi_req_reg"]
to = ["u_core.u_regs.u_req_sync.stage1_reg"]
reason = "The SPI request is a level that stays high until the frame ends, and a two-flop synchronizer carries it to smp_clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.spi_ready_reg"]
to = ["u_core.u_spi.u_ready_sync.stage1_reg"]
reason = "The ready level stays high until the frame ends, and a two-flop synchronizer carries it to sck."

[[crossing]]
scheme = "qualified"
from = ["u_core.spi_write_reg", "u_core.spi_addr*", "u_core.spi_wdata*"]
to = ["u_core.reg_write_reg", "u_core.reg_addr*", "u_core.reg_wdata*"]
reason = "The command fields are held until the next frame, and smp_clk copies them through a clock gate that the synchronized request opens."

[[crossing]]
scheme = "qualified"
from = ["u_core.spi_rdata*"]
to = ["core_spi_miso_reg"]
reason = "The answer does not change while ready is high, and sck shifts it out only after it has sampled the synchronized ready."

# BENCH
# The power and drop analyses take the activity of the sustained workload's
# window, in the bench run that chains record_pause after it.
[power]
workload = "test=workload,then=record_pause"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# The core takes its supply from the pad ring's rails over the TopMetal2
# straps that run from the core ring under the pads. The pads are black boxes
# to the drop analysis, so their rails count as ideal and a point on each
# such strap is a source. Generated by scripts/supply_feeds.tcl on the placed
# database.
sources.VDD = [["TopMetal2", 281.0, 425.00], ["TopMetal2", 281.0, 510.00], ["TopMetal2", 281.0, 590.00], ["TopMetal2", 281.0, 670.00], ["TopMetal2", 281.0, 750.00], ["TopMetal2", 281.0, 830.00], ["TopMetal2", 281.0, 910.00], ["TopMetal2", 281.0, 990.00], ["TopMetal2", 281.0, 1069.99], ["TopMetal2", 281.0, 1149.99], ["TopMetal2", 281.0, 1229.99], ["TopMetal2", 281.0, 1309.99], ["TopMetal2", 281.0, 1389.99], ["TopMetal2", 281.0, 1469.99], ["TopMetal2", 281.0, 1549.99], ["TopMetal2", 281.0, 1629.99], ["TopMetal2", 281.0, 1709.99], ["TopMetal2", 281.0, 1789.99], ["TopMetal2", 281.0, 1869.99], ["TopMetal2", 281.0, 1954.99], ["TopMetal2", 2803.0, 445.00], ["TopMetal2", 2803.0, 530.00], ["TopMetal2", 2803.0, 615.00], ["TopMetal2", 2803.0, 700.00], ["TopMetal2", 2803.0, 785.00], ["TopMetal2", 2803.0, 865.00], ["TopMetal2", 2803.0, 945.00], ["TopMetal2", 2803.0, 1024.99], ["TopMetal2", 2803.0, 1109.99], ["TopMetal2", 2803.0, 1194.99], ["TopMetal2", 2803.0, 1279.99], ["TopMetal2", 2803.0, 1359.99], ["TopMetal2", 2803.0, 1439.99], ["TopMetal2", 2803.0, 1519.99], ["TopMetal2", 2803.0, 1599.99], ["TopMetal2", 2803.0, 1679.99], ["TopMetal2", 2803.0, 1764.99], ["TopMetal2", 2803.0, 1849.99]]
sources.VSS = [["TopMetal2", 301.0, 451.65], ["TopMetal2", 301.0, 536.65], ["TopMetal2", 301.0, 616.65], ["TopMetal2", 301.0, 696.65], ["TopMetal2", 301.0, 776.65], ["TopMetal2", 301.0, 856.65], ["TopMetal2", 301.0, 936.65], ["TopMetal2", 301.0, 1016.65], ["TopMetal2", 301.0, 1096.65], ["TopMetal2", 301.0, 1176.65], ["TopMetal2", 301.0, 1256.65], ["TopMetal2", 301.0, 1336.65], ["TopMetal2", 301.0, 1416.65], ["TopMetal2", 301.0, 1496.65], ["TopMetal2", 301.0, 1576.65], ["TopMetal2", 301.0, 1656.65], ["TopMetal2", 301.0, 1736.65], ["TopMetal2", 301.0, 1816.65], ["TopMetal2", 301.0, 1896.65], ["TopMetal2", 301.0, 1981.65], ["TopMetal2", 2783.0, 399.15], ["TopMetal2", 2783.0, 471.65], ["TopMetal2", 2783.0, 556.65], ["TopMetal2", 2783.0, 641.65], ["TopMetal2", 2783.0, 726.65], ["TopMetal2", 2783.0, 811.65], ["TopMetal2", 2783.0, 891.65], ["TopMetal2", 2783.0, 971.65], ["TopMetal2", 2783.0, 1051.65], ["TopMetal2", 2783.0, 1136.65], ["TopMetal2", 2783.0, 1221.65], ["TopMetal2", 2783.0, 1306.65], ["TopMetal2", 2783.0, 1386.65], ["TopMetal2", 2783.0, 1466.65], ["TopMetal2", 2783.0, 1546.65], ["TopMetal2", 2783.0, 1626.65], ["TopMetal2", 2783.0, 1706.65], ["TopMetal2", 2783.0, 1791.65], ["TopMetal2", 2783.0, 1876.65], ["TopMetal2", 2783.0, 1945.00], ["TopMetal2", 2783.0, 2024.15]]

# POWER GOALS
# Release 1.3 drew 98.7 mW, 19.1 mW of it in the clock group. Release 1.4
# must draw 5% less, with the clock group at most 17.0 mW.
[[goal]]
figure = "power_mw"
max = 93.8

[[goal]]
figure = "clock_power_mw"
max = 17.0

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "rsr_regs"
text = ["end else if (timeout && bus_timeouts != 16'hFFFF) begin"]
reason = "The tracker answers within five cycles, and a datapath reset, which is started by a CTRL write, ends long before the next request, so no access from the pins reaches the 32-cycle time-out."

[[coverage.exclude]]
module = "rsr_tracker"
text = ["drop_count <= drop_count > 16'hFFFF - 16'(drops_now) ? 16'hFFFF"]
reason = "Drops come only from frames cut short at a marker, a few per marker, so saturating the counter needs 65,535 of them, far beyond a bench run."

[[coverage.exclude]]
module = "rsr_tracker"
text = ["lost_count <= lost_count > 16'hFFFF - 16'(losses_now) ? 16'hFFFF"]
reason = "Saturating the lost-record counter needs 65,535 lost records, more than 262,000 frames of stall, far beyond a bench run."
