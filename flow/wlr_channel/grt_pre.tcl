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
# A far load's slew reads low at global route. On ch-route-3 net10457 (112
# loads behind a placement BUFx10) read 239 ps here and 321 ps after routing,
# so repair aims 30% under the kit's 320 ps.
#
# No fanout limit is set. On ch-route-4 a flow-only limit of 40 split 237 nets
# behind BUFx2 repeaters, the smallest buffer allowed, and repair_design left
# them unsized. Each drove up to 40 scan-enable pins, and 3,724 pins read up to
# 441 ps at the slow corner after this stage.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 20
