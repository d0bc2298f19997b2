# The channels between the partitions hold no cells and no supply straps below M7, so
# their horizontal tracks are nearly all free, and every stream must cross its column in
# one. The capacity kept back for pin access is therefore small on every layer but M2.
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
