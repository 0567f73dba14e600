# Misty-DC global-route layer adjustments
# met1 and met2 carry the cells' pins and are derated most. met5 is the only layer that crosses the macros
# horizontally, so it keeps its full capacity. They are set only before global routing, because the placer would
# otherwise inflate the cells by them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_global_routing_layer_adjustment met5 0.0
