# ECO 2: SPARE CONNECTIONS AND ROUTING
# The touched nets are routed on M2 to M5 only, so that M6, M7, V5 and V6
# stay exactly as release 2.1 has them. None of the touched nets has wiring
# above M5 in release 2.1 (the connect stage checks it).
set eco2_top_layer M5
set eco2_held_layers {M6 M7 M8 M9 V5 V6 V7 V8}
set eco2_route_iterations 64
