# metal-only change: new wires on M2 to M4 and their vias, every other wire held
set eco_routing_layers M2-M4
set eco_route_rounds   3
set eco_route_options {}
