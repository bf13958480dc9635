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
reason = "The digitizer capture flops are clocked early for hold at the pins, and the rec_clk phase flop is clocked late to centre the recorder window."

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
reason = "The chip select level is synchronized on smp_clk, where it arms the register side after reset."

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi.*", "u_core.spi_req_reg", "core_spi_miso_reg"]
reason = "The chip select clears the SPI frame logic, and the host keeps both its edges at least 40 ns away from every sck edge."

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_regs.u_req_sync.stage1_reg", "u_core.u_regs.req_sync_reg"]
reason = "The chip select also clears the request synchronizer, whose input is still low whenever the clear is released, so the release cannot go metastable."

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
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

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
