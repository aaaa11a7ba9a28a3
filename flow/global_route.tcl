# routing layers
# Signals route on Metal2 to Metal5, Metal1 only for pin access. Crowding
# Metal2 slows detailed routing most, so the global router keeps most of its
# room free and little of the upper layers'.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
