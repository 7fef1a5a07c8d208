# FLOORPLAN TARGETS
# Cells, taps and macros over the L, as placed before the clock tree.
set utilization_range {45 62}
set channel_minimum 10.0
set pin_clearance 5.0

# CLOCK TREE TARGETS
# Late arrival at SS from clk_hi or clk_lo at the core registers, in ps
set clock_skew_limit 80
set clock_insertion_limit 350

# CELL USE TARGETS
set slvt_share_limit 25
