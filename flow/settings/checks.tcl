# FLOORPLAN TARGETS
# Cells, taps and macros over the L, as placed before the clock tree.
set utilization_range {45 62}
set channel_minimum 10.0
set pin_clearance 5.0
