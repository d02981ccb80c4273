# =============================================================================
# routing_layers.tcl : signal layers and global route capacity
# =============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global routing keeps no reserve of tracks for detailed routing. The top is
# sparse (about a fifth of each layer's tracks in use), but with reserves of
# 10 to 30% the global router still ended with one-track overflows in single
# gcells above the upper partitions, along the east band and beside the
# supply taps, where the reserve alone made the capacity short; every one of
# them had free tracks. Without the reserve it ends with no overflow, and
# detailed routing finishes with no violation in seconds.
set_global_routing_layer_adjustment Metal2    0.0
set_global_routing_layer_adjustment Metal3    0.0
set_global_routing_layer_adjustment Metal4    0.0
set_global_routing_layer_adjustment Metal5    0.0
set_global_routing_layer_adjustment TopMetal1 0.0
