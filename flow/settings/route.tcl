# GLOBAL ROUTE
# Share of each layer's tracks kept back from the global router for the
# detailed router. Pin access is on M2 and M3, and the layers above need
# room only for the vias that pass them. A flat 0.25 left 7 gcell edges
# over capacity at the mouth of the translation macros' east channel.
set pin_access_layers M2-M3
set pin_access_adjustment 0.25
set upper_layers M4-M7
set upper_adjustment 0.10
set congestion_iterations 100

# REPAIR ON GLOBAL ROUTES
set route_setup_margin 0
set route_hold_margin 5
set route_max_utilization 80

# DETAILED ROUTE
set detailed_route_iterations 64
