# Channel global-route layer adjustments
#
# The first detailed route of this partition (stock 0.25 on every layer) left
# most of its violations on M2 and M3 (spacing, shorts and end-of-line), with
# global routing using 51% of M2 and M3 against 21% of M6. Lower layers here
# get less capacity, so global routing moves demand up to M4 to M6 and leaves
# M2 and M3 room for pin access. The adjustments are set only before global
# routing, so that placement still sees the stock figures.
foreach {layer adjustment} {M2 0.50 M3 0.45 M4 0.30 M5 0.20 M6 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair slew and load with margin at this stage
# The first routed partition had 55 pins over the kit's 320 ps slew at the
# slow corner (worst 385 ps, mostly scan inputs on long chain wires), all
# under the limit at global route. A margin here leaves room for the detailed
# route's longer wires.
#
# The third routed partition, repaired so, still had 7 pins at 321 ps at the
# slow corner and 33 up to 338 ps at the fast one. The six worst, traced, sit
# on one net of 112 loads that a placement buffer (BUFx10) drives across the
# block. A fanout limit here, for the flow only, splits such nets, and the
# slew margin grows to 30%.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 20
set_max_fanout 40 [current_design]
