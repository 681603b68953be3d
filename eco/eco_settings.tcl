# ECO settings on the bank's spare cells

# New loads of one routed net, in pins, that one spare buffer takes over
set eco_buffer_loads 8

# Setup slack, in ps, that the repair on placement estimates aims at
# through the spares. Extraction of the routed change has read up to 40 ps
# worse on these paths than the estimate.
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
