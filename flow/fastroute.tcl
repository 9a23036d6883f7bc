# Global routing resources

# Signals on Metal1 to Metal5, clocks on Metal3 to Metal5 above the cell pins, which keeps them
# off the thin, resistive Metal2
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5

# Keep room on the lower layers, where cell pins, rails and vias crowd the tracks, so that the
# detailed router finds space where global routing planned it
set_global_routing_layer_adjustment Metal1 0.4
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15
