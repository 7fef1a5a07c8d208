# PERIODS OF THE 1.2 GHZ GRADE, in ps
# The specification's clock table for the grade. clk_hi is the locked
# 0.8333 ns; the others are the first grade's periods divided by 1.2.
set clk_hi_period 833.3
set clk_lo_period 1333.3
set hclk_period 3333.3
set scan_clk_period 8333.3
