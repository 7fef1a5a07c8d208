# CLOCK MUX CROSSINGS
# The same paths and reasons as in the first grade's constraints (section
# "Clock mux crossings" there), with the bounds at this grade's periods:
# each path is bounded by the faster leg's period, ignoring clock latency,
# so a value settles within one cycle of either leg. Hold is not checked
# across these asynchronous boundaries.
set leg_bound $clk_hi_period
set hi_input_sync [get_pins u_clock_mux.u_hi_input_sync.stage*/D]
set lo_input_sync [get_pins u_clock_mux.u_lo_input_sync.stage*/D]
set hi_token_sync [get_pins u_clock_mux.u_hi_token_sync.stage*/D]
set lo_token_sync [get_pins u_clock_mux.u_lo_token_sync.stage*/D]

# clk_sel and rst_n are asynchronous pins into the clk_hi leg's synchronizer
set_max_delay -ignore_clock_latency $leg_bound -from [get_ports {clk_sel rst_n}] -to $hi_input_sync
# no hold relation to an asynchronous pin
set_false_path -hold -from [get_ports {clk_sel rst_n}] -to $hi_input_sync

# clk_sel and rst_n are asynchronous pins into the clk_lo leg's synchronizer
set_max_delay -ignore_clock_latency $leg_bound -from [get_ports {clk_sel rst_n}] -to $lo_input_sync
# no hold relation to an asynchronous pin
set_false_path -hold -from [get_ports {clk_sel rst_n}] -to $lo_input_sync

# the clk_lo leg's give and take reach the clk_hi leg through its synchronizer
set_max_delay -ignore_clock_latency $leg_bound -from [get_clocks clk_lo] -to $hi_token_sync
# clk_lo and clk_hi are asynchronous
set_false_path -hold -from [get_clocks clk_lo] -to $hi_token_sync

# the clk_hi leg's give and take reach the clk_lo leg through its synchronizer
set_max_delay -ignore_clock_latency $leg_bound -from [get_clocks clk_hi] -to $lo_token_sync
# clk_hi and clk_lo are asynchronous
set_false_path -hold -from [get_clocks clk_hi] -to $lo_token_sync

# STATUS OF THE CLK_LO LEG
# lo_active is a register of the clk_lo leg, read in the host domain through
# a two-flop synchronizer.
set lo_active_sync [get_pins u_lo_active_sync.stage*/D]

# clk_lo leg status into the host synchronizer, bounded by the clk_lo period
set_max_delay -ignore_clock_latency $clk_lo_period -from [get_clocks clk_lo] -to $lo_active_sync
# clk_lo and the host clock are asynchronous
set_false_path -hold -from [get_clocks clk_lo] -to $lo_active_sync
