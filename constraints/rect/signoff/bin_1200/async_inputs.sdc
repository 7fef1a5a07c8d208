# TOP'S SHARE OF THE ASYNCHRONOUS BOUNDS
# The bounds of clock_mux.sdc and resets.sdc run from the port, so the top's
# path to the pin is part of them. The block keeps 150 ps of the tightest
# bound of each port over the modes, and the top's share, the rest, is the
# port's input delay (integration notes, section "Asynchronous inputs of
# release 3.1").
# Each delay counts from its clock's ideal edge. A -reference_pin would add
# the register's clock latency, which -ignore_clock_latency leaves in.

# CLK_HI
# 833.3 ps into both mux legs in every mode, and into the core reset
# synchronizer at full rate
set_input_delay -clock clk_hi -max 683.3 [get_ports {clk_sel rst_n}]

# HCLK
# 3,333.3 ps into the host reset synchronizer at full and reduced rate
set_input_delay -clock hclk -max 3183.3 [get_ports hresetn]
