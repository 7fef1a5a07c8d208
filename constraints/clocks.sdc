# SOURCE CLOCKS
create_clock -name clk_hi -period 1000 [get_ports clk_hi]
create_clock -name clk_lo -period 1600 [get_ports clk_lo]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks clk_hi]
set_clock_uncertainty -setup 48 [get_clocks clk_lo]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks {clk_hi clk_lo hclk scan_clk}]

# FORWARDED CLOCKS
# The core clock leaves on both stream interfaces, so the neighbours run on
# whichever source the mode selects.
create_generated_clock -name s_axis_aclk -source [get_ports $core_clock] -divide_by 1 [get_ports s_axis_aclk]
create_generated_clock -name m_axis_aclk -source [get_ports $core_clock] -divide_by 1 [get_ports m_axis_aclk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks {s_axis_aclk m_axis_aclk}]
set_clock_uncertainty -hold 10 [get_clocks {s_axis_aclk m_axis_aclk}]
