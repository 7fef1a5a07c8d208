# The 1.2 GHz grade: this grade's periods, its own clocks and clock mux
# bounds, and the first grade's budget files, which count from the period
# variables set here.
set grade_dir [file dirname [file normalize [info script]]]
set constraints_dir [file dirname $grade_dir]
source $grade_dir/periods.sdc

# CORE CLOCK OF THE MODE
set core_clock clk_lo
set core_period $clk_lo_period
set host_clock hclk
set host_period $hclk_period
set core_chain_clock clk_lo
set core_chain_period $clk_lo_period
set host_chain_clock hclk
set host_chain_period $hclk_period

source $grade_dir/clocks.sdc

# MODE SELECTION
# The join's clk_hi input is held at 0, so only clk_lo reaches the core. The
# case sits on that one pin: the clk_hi leg keeps running with its crossings
# timed, and no gate enable is held, which would stop the timer's clock edges.
set_case_analysis 0 [get_pins u_clock_mux.u_join/A1]
# functional mode: the scan clock is off the core and the hclk legs
set_case_analysis 0 [get_ports test_mode]
# functional mode: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/ingress.sdc
source $constraints_dir/match.sdc
source $constraints_dir/ahb.sdc
source $constraints_dir/scan.sdc
source $grade_dir/clock_mux.sdc
source $constraints_dir/resets.sdc
source $constraints_dir/host_crossings.sdc
