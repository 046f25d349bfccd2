# Chehalis-GZC global routing capacity

# Reserve room on the lower metals
# Metal2 carries most pin access, so it is derated hardest. These are set
# only at global routing, because the placer inflates cells by them too.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
