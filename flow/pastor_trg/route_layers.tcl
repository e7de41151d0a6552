# ==============================================================================
# route_layers.tcl    Global-route layer adjustments of the trigger top
# ==============================================================================

# The top's cells fill about a fifth of the free core, but the loader packs
# the spine in the middle of the die, where adjustments of 0.30, 0.30, 0.20,
# 0.10 and 0.10 overflowed met1, met3 and met4 by 37 tracks. The layers are
# therefore adjusted lightly.
#                                       layer  adjustment
foreach {layer adjustment} {
                                        met1   0.15
                                        met2   0.15
                                        met3   0.05
                                        met4   0.05
                                        met5   0.05
} {
  set_global_routing_layer_adjustment $layer $adjustment
}

