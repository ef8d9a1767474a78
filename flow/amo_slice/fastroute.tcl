# Pin access takes its share of M2 and M3. M4 and M5 carry only through
# wires, and their supply straps are blockages already, so they keep a
# smaller reserve.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_routing_layers -signal M2-M5 -clock M4-M5
