# Lane partition settings

# Route signals on M2 to M6, clocks on M4 to M6
set_routing_layers -signal M2-M6 -clock M4-M6
