# ROUTING LAYERS
# Signals stay on Metal2 to Metal5 and the clock on Metal3 to Metal5. Metal2 and Metal3 keep more of their tracks
# free for pin access than the upper layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# REPAIR MARGIN
# Sign-off extracts 12 % more capacitance at the slow corner than the flow estimates, and a long net reads more once
# routed than global routing estimates. One repair buffer on a 1.2 mm net was left 9 fF over its 300 fF limit, and
# still 30 fF over it with a 15 % margin, so the repair after global routing keeps 30 % in hand. It is set here
# rather than in the settings so that placement, which reads them too, is unchanged.
set ::env(CAP_MARGIN) 30
