# ECO settings on the bank's spare cells

# New loads of one routed net, in pins, that one spare buffer takes over
set eco_buffer_loads 8

# Setup slack, in ps, that the repair aims at through the spares, with the
# unchanged nets on the base's extraction and the rewired ones estimated.
# Extraction of the routed change read 6 ps worse than that on the worst
# path (with every net estimated, 21 ps).
set eco_setup_target 50

# Rounds of setup repair by faster spares, and of hold repair by spare
# delay cells, each one change and a new timing
set eco_setup_rounds 40
set eco_hold_rounds 60

# Layers on which the rewired nets are routed. Their old wires reach M6,
# and the router routes a net again whole, so every metal changes.
set eco_route_layers M2-M6

# Held nets within this many um of a violation that the router leaves are
# freed and routed again with the rewired ones, if all their wires lie on
# the lower layers given
set eco_free_margin 0.5
set eco_free_layers M1-M3

# Rounds that gather the worst path's spares into one cluster
set eco_pack_rounds 20

# Rewired nets are estimated from the placement at this factor on the
# M2 to M6 wire values: the routed change's rewired nets extracted with
# 1.14 times the wire capacitance that the placement estimate gave them
# (median 1.15, over 264 nets)
set eco_wire_factor 1.15
