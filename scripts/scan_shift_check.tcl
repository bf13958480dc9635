read_db $::env(SCAN_DB)

# Pad-ring fill and corners have no model and no signal pin, and bond pads
# are metal on the pad net.
write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner bondpad_*} $::env(SCAN_NETLIST)
