# Metal revision 1 on release 1.4: STATUS bit 2, DROPPED, and METAL bit 0.
# Names and places are those of the release 1.4 final database
# (make eco-metal-cells). The nets taken from the base netlist and the
# reasons for each spare are in runs/metal_revision_1/feasibility.rst.

# SPARES OF CLUSTER 4
cell spare_dfrbpq_1_4 sg13g2_dfrbpq_1 1181.280 551.880
cell spare_mux2_1_4 sg13g2_mux2_1 1178.400 559.440
cell spare_a21oi_1_4 sg13g2_a21oi_1 1196.160 559.440
cell spare_nand2_1_4 sg13g2_nand2_1 1191.360 555.660
cell spare_nor2_1_4 sg13g2_nor2_1 1194.240 559.440
cell spare_o21ai_1_4 sg13g2_o21ai_1 1198.560 559.440

# SPARES OF CLUSTER 8
cell spare_nand2_1_8 sg13g2_nand2_1 1177.920 767.340
cell spare_o21ai_1_8 sg13g2_o21ai_1 1185.120 771.120
cell spare_a21oi_1_8 sg13g2_a21oi_1 1182.720 771.120
cell spare_mux2_1_8 sg13g2_mux2_1 1169.760 774.900

# BASE CELLS WHOSE PINS MOVE
cell u_core.spi_rdata\[2\]_reg sg13g2_sdfrbpq_1 1193.280 627.480
cell u_core.u_regs.state\[2\]_reg sg13g2_sdfrbpq_1 1168.320 487.620
cell u_core.u_regs.g_metal_revision\[0\].u_metal_bit.u_tie_low sg13g2_tielo 1204.320 756.000
cell u_core.u_regs.g_metal_revision\[0\].u_metal_bit.u_tie_high sg13g2_tiehi 1206.240 756.000

# NEW NETS
net drop_low_lanes
net drop_high_lanes
net no_drop
net status_word_n
net dropped_keep_n
net dropped_next
net dropped_scan_d
net dropped
net status_select_n
net answer_dropped

# ANY DISCARD
# The base nets net8477, net8588, net8478 and net8479 are the inverted
# discard of lanes 0 to 3, which also feed the QDROP clock-gate enables.
# spare_a21oi_1_4 with B1 left on its tie-low acts as a NAND.
move spare_a21oi_1_4/A1 spare_tielo_15_net net8477
move spare_a21oi_1_4/A2 spare_tielo_15_net net8588
connect spare_a21oi_1_4/Y drop_low_lanes
move spare_nand2_1_4/A spare_tielo_14_net net8478
move spare_nand2_1_4/B spare_tielo_14_net net8479
connect spare_nand2_1_4/Y drop_high_lanes
move spare_nor2_1_4/A spare_tielo_14_net drop_low_lanes
move spare_nor2_1_4/B spare_tielo_14_net drop_high_lanes
connect spare_nor2_1_4/Y no_drop

# STATUS READ
# _17370_ is the local hit of a read, _17618_ the STATUS word select and
# _31680_ the inverted DECODE state, so status_word_n is low for the read
# and dropped_keep_n is high when the bit is held.
move spare_nand2_1_8/A spare_tielo_30_net _17370_
move spare_nand2_1_8/B spare_tielo_30_net _17618_
connect spare_nand2_1_8/Y status_word_n
move spare_o21ai_1_8/A1 spare_tielo_31_net _31680_
move spare_o21ai_1_8/A2 spare_tielo_31_net status_word_n
move spare_o21ai_1_8/B1 spare_tielo_31_net dropped
connect spare_o21ai_1_8/Y dropped_keep_n

# NEXT STATE
# spare_o21ai_1_4 with A1 and A2 on one net acts as a NAND.
move spare_o21ai_1_4/A1 spare_tielo_15_net no_drop
move spare_o21ai_1_4/A2 spare_tielo_15_net no_drop
move spare_o21ai_1_4/B1 spare_tielo_15_net dropped_keep_n
connect spare_o21ai_1_4/Y dropped_next

# FLOP AND SCAN
# The flop hangs on the ungated regs leaf of the state register and joins
# chain 2 between wait_count[2] and state[2], both on that leaf.
move spare_mux2_1_4/A0 spare_tielo_13_net dropped_next
move spare_mux2_1_4/A1 spare_tielo_13_net u_core.u_regs.wait_count\[2\]
move spare_mux2_1_4/S spare_tielo_13_net scan_en_fanout_1_2812359
connect spare_mux2_1_4/X dropped_scan_d
move spare_dfrbpq_1_4/D spare_tielo_13_net dropped_scan_d
move spare_dfrbpq_1_4/CLK spare_tielo_14_net clknet_leaf_360_core_smp_clk_regs
move spare_dfrbpq_1_4/RESET_B spare_tielo_13_net net11080
connect spare_dfrbpq_1_4/Q dropped
move u_core.u_regs.state\[2\]_reg/SCD u_core.u_regs.wait_count\[2\] dropped

# READ DATA BIT 2
# Bit 2 of the answer is 0 whenever a local read selects STATUS, so the
# mux passes DROPPED there and the old answer elsewhere.
move spare_a21oi_1_8/A1 spare_tielo_31_net _17372_
move spare_a21oi_1_8/A2 spare_tielo_31_net _17618_
connect spare_a21oi_1_8/Y status_select_n
move spare_mux2_1_8/A0 spare_tielo_29_net dropped
move spare_mux2_1_8/A1 spare_tielo_29_net u_core.u_regs.answer\[2\]
move spare_mux2_1_8/S spare_tielo_29_net status_select_n
connect spare_mux2_1_8/X answer_dropped
move u_core.spi_rdata\[2\]_reg/D u_core.u_regs.answer\[2\] answer_dropped

# METAL BIT 0
disconnect u_core.u_regs.g_metal_revision\[0\].u_metal_bit.u_tie_low/L_LO u_core.u_regs.g_metal_revision\[0\].u_metal_bit.low
move u_core.u_regs.g_metal_revision\[0\].u_metal_bit.u_tie_high/L_HI u_core.u_regs.g_metal_revision\[0\].u_metal_bit.high u_core.u_regs.g_metal_revision\[0\].u_metal_bit.low
