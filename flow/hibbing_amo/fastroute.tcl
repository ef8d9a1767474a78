set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Pin access takes its share of M2 and M3. No cell has a pin above M1, so
# M4 to M7 carry only through wires and keep a 5% reserve. Over the slices
# M6 and M7 are the only open layers, and in the row channels M4 takes the
# memory buses' jogs between the slice pins and M7.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.05
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.05
