# Top global-route layer adjustments

# Keep M2 and M3 for pin access in the column and strip, where the cells
# stand densest, and leave the band's horizontal layers M4 and M6 most of
# their tracks for the request and response buses. The adjustments are set
# only here, so that placement still sees the stock figures.
foreach {layer adjustment} {M2 0.40 M3 0.35 M4 0.25 M5 0.25 M6 0.20 M7 0.20} {
  set_global_routing_layer_adjustment $layer $adjustment
}
