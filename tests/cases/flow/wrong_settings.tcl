set aspect_ratio 1.2
set utilization 0.30
set max_routing_layer M9
set max_fanout 8
