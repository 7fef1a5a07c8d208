# MATCH STREAM
set match_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set match_budget [expr {0.50 * $core_period}]
set core_outside [at_mean_arrival $core_clock]

set_output_delay {*}$core_outside -max $match_budget $match_outputs
set_output_delay {*}$core_outside -min 0 $match_outputs
set_input_delay {*}$core_outside -max $match_budget [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
