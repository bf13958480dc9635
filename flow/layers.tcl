# ROUTING LAYERS
# TopMetal2 carries the power grid only. Clock nets were routed mostly on
# Metal2 and Metal3 in the first routed chip (225 of 373 mm), with two to four
# times the resistance of Metal4 and Metal5 that the tree was built for, and
# arrived 0.4 ns late. They are kept to Metal4 and above.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

# WIRE PARASITICS
# Resistance is the per-layer fit that the kit ships with its LibreLane
# setup. Capacitance is a least-squares fit of the extracted capacitance of
# 27,413 routed nets of the first routed chip to their wire length per layer
# (scripts/fit_layer_rc.py, record runs/final1/record.rst). The kit's figures
# gave Metal5 0.086 fF/um against 0.155 extracted, so the clock trunks, which
# run there, were estimated light; on nets over 300 um extraction read 1.09
# to 1.17 times their prediction at the median and 1.7 times at the 90th
# percentile, against 1.03 and 1.21 to 1.25 with these.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.22E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.53E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.56E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.55E-04
set_layer_rc -layer TopMetal1 -capacitance 1.38E-04
set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
set_wire_rc -signal -layers {Metal2 Metal3 Metal4}
set_wire_rc -clock -layers {Metal4 Metal5}
