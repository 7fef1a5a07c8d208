# The 1.2 GHz grade: this grade's periods, its own clocks and clock mux
# bounds, and the first grade's budget files, which count from the period
# variables set here.
set grade_dir [file dirname [file normalize [info script]]]
set constraints_dir [file dirname $grade_dir]
source $grade_dir/periods.sdc

# CORE CLOCK OF THE LAYOUT
# Layout is timed at full rate with the test inputs free, so that scan shift
# paths on scan_clk get hold repair beside the functional paths on clk_hi.
set core_clock clk_hi
set core_period $clk_hi_period
set host_clock hclk
set host_period $hclk_period
set core_chain_clock scan_clk
set core_chain_period $scan_clk_period
set host_chain_clock scan_clk
set host_chain_period $scan_clk_period

source $grade_dir/clocks.sdc

# MODE SELECTION
# The join's clk_lo input is held at 0, as at full rate. Reduced rate uses the
# same tree through the other gate and has more time on every setup path.
set_case_analysis 0 [get_pins u_clock_mux.u_join/B1]
# test_mode is static, so scan_clk and the functional clocks never share a
# register at one time.
set_clock_groups -physically_exclusive -group scan_clk -group {clk_hi clk_lo hclk s_axis_aclk m_axis_aclk}

source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/ingress.sdc
source $constraints_dir/match.sdc
source $constraints_dir/ahb.sdc
source $constraints_dir/scan.sdc
source $grade_dir/clock_mux.sdc
source $constraints_dir/resets.sdc
source $constraints_dir/host_crossings.sdc

# TEST INPUTS
# scan_en and test_mode are left free here and driven by the tester.
set test_inputs [get_ports {scan_en test_mode}]
set test_outside [at_mean_arrival scan_clk]
set_input_delay {*}$test_outside -max [expr {0.30 * $scan_clk_period}] $test_inputs
set_input_delay {*}$test_outside -min 0 $test_inputs

# ASYNCHRONOUS PINS
# The layout checks want a clock behind every endpoint, so these pins get a
# zero input delay. Their set_max_delay bounds still hold, and hold is not
# checked on them.
set_input_delay 0 -clock clk_hi [get_ports {clk_sel rst_n}]
set_input_delay 0 -clock hclk [get_ports hresetn]

# SCAN PINS AT FULL RATE
# The mode constraints also time the scan pins against each chain's own
# functional clock, so the layout repairs hold on both arrivals.
set core_functional_outside [at_mean_arrival $core_clock]
set_input_delay {*}$core_functional_outside -add_delay -max [expr {0.30 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_functional_outside -add_delay -min 0 $core_scan_inputs
set host_functional_outside [at_mean_arrival $host_clock]
set_input_delay {*}$host_functional_outside -add_delay -max [expr {0.30 * $host_period}] $host_scan_inputs
set_input_delay {*}$host_functional_outside -add_delay -min 0 $host_scan_inputs

# TEST MODE AT THE JOINS
# test_mode is static in every mode, so its gating checks against scan_clk at
# the two clock joins are no real hold checks; left in, hold repair chases a
# -4.8 ns miss with thousands of buffers.
set_false_path -hold -to [get_pins {u_clock_mux.u_join/C2 u_hclk_mux.u_join/B2}]
