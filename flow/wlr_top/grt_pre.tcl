# Top global-route layer adjustments

# Reduce M2 and M3 a little for pin access in the column and the port
# buffer strip, where the cells stand densest, and leave the band's
# horizontal layers M4 and M6 most of their tracks for the request and
# response buses. M7 is the only signal layer over the partitions and keeps
# nearly all of its tracks. With 0.40 and 0.35 on M2 and M3 the first pass
# overflowed and 12 extra passes took 8 minutes to clear it, at 32% and 25%
# use of M2 and M3, 38% and 35% of M4 and M6, and 11% of M7. The adjustments
# are set only here, so that placement still sees the stock figures.
foreach {layer adjustment} {M2 0.30 M3 0.30 M4 0.20 M5 0.20 M6 0.15 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
