# =============================================================================
# routing_layers.tcl : signal layers and global route capacity
# =============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Crowding Metal2 slows detailed routing most, so global routing keeps more of
# it free than of the layers above. The bands hold cells at about a third of
# their rows, and the west strip and the channel hold none, where Metal2 is a
# main way between the bands, so its reserve is far smaller than in a full
# core. The same holds for Metal3, which carries the partitions' buses along
# the bands.
set_global_routing_layer_adjustment Metal2    0.2
set_global_routing_layer_adjustment Metal3    0.3
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.0
