kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# Longest set_max_delay. The SPI chip select reaches the smp_clk
# synchronizers with the interface's 16 ns input delay (40% of the 40 ns sck
# period) and must be there by the sck rising edge that samples it in the
# frame logic, half the sck period after the falling edge that launches it.
max_delay_ns = 20.0

[[timing.clock]]
name = ["smp_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["out_clk", "rec_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["sck"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.clock]]
name = ["smp_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.clock]]
name = ["out_clk", "sck"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]
optional = true

[[timing.clock]]
name = ["rec_clk"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 2.40]
optional = true

[[timing.port]]
name = ["dig_*"]
modes = ["func"]
input_ns = [1.0, 5.5]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = ["rec_data*", "rec_frame"]
modes = ["func"]
output_ns = [-1.5, 4.0]
both_edges = true
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_pct = [40.0, 40.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_pct = [0.0, 5.0]
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [10.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [10.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0
against = "pin"

[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

[[goal]]
figure = "bench_lost_samples"
max = 0

[[goal]]
figure = "die_area_um2"
max = 7470000
