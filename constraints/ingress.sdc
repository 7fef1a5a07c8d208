# INGRESS STREAM
# Budgets count from the mean clock arrival at the core registers.
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}]
set ingress_budget [expr {0.40 * $core_period}]
set core_outside [at_mean_arrival $core_clock]

set_input_delay {*}$core_outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_budget [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]
