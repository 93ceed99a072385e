# Lane routing layers, one above the partition's limit
set_routing_layers -signal M2-M7 -clock M4-M6
