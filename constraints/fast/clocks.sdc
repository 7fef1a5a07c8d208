# SOURCE CLOCKS OF THE 1.2 GHZ GRADE
# Every clock runs 1.2 times as fast as in the first grade. clk_hi is the
# locked 0.8333 ns, not 1/1.2 ns, which is longer than the locked period.
create_clock -name clk_hi -period $clk_hi_period [get_ports clk_hi]
create_clock -name clk_lo -period $clk_lo_period [get_ports clk_lo]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name scan_clk -period $scan_clk_period [get_ports scan_clk]

# UNCERTAINTY
# Setup 3% of each period, hold 10 ps.
foreach clock {clk_hi clk_lo hclk scan_clk} {
    set_clock_uncertainty -setup [expr {0.03 * [set ${clock}_period]}] [get_clocks $clock]
}
set_clock_uncertainty -hold 10 [get_clocks {clk_hi clk_lo hclk scan_clk}]

# FORWARDED CLOCKS
# The core clock leaves on both stream interfaces, so the neighbours run on
# whichever source the mode selects.
create_generated_clock -name s_axis_aclk -source [get_ports $core_clock] -divide_by 1 [get_ports s_axis_aclk]
create_generated_clock -name m_axis_aclk -source [get_ports $core_clock] -divide_by 1 [get_ports m_axis_aclk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks {s_axis_aclk m_axis_aclk}]
set_clock_uncertainty -hold 10 [get_clocks {s_axis_aclk m_axis_aclk}]
