# The 1.2 GHz grade: this grade's periods, its own clocks and clock mux
# bounds, and the first grade's budget files, which count from the period
# variables set here.
set grade_dir [file dirname [file normalize [info script]]]
set constraints_dir [file dirname $grade_dir]
source $grade_dir/periods.sdc

# CORE CLOCK OF THE MODE
set core_clock scan_clk
set core_period $scan_clk_period
set host_clock scan_clk
set host_period $scan_clk_period
set core_chain_clock scan_clk
set core_chain_period $scan_clk_period
set host_chain_clock scan_clk
set host_chain_period $scan_clk_period

source $grade_dir/clocks.sdc

# MODE SELECTION
# test mode: both joins pass scan_clk alone, whatever the functional clocks do
set_case_analysis 1 [get_ports test_mode]
# shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/scan.sdc

# TESTER PINS
# The tester holds the functional pins during shift and strobes them like
# the scan pins, at 30% of the scan_clk period.
set tester_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast m_axis_tready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set tester_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast hreadyout hrdata[*] hresp}]

set tester_outside [at_mean_arrival scan_clk]
set tester_budget [expr {0.30 * $core_period}]

set_input_delay {*}$tester_outside -max $tester_budget $tester_inputs
set_input_delay {*}$tester_outside -min 0 $tester_inputs
set_output_delay {*}$tester_outside -max $tester_budget $tester_outputs
set_output_delay {*}$tester_outside -min 0 $tester_outputs

source $grade_dir/clock_mux.sdc
source $constraints_dir/resets.sdc
