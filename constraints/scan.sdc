# SCAN PORTS
# Each scan pin is timed at 30% of the period of the clock that runs its
# chain in the mode: scan_clk in shift, and in the functional modes the clock
# of the chain's domain, because the last flop of a chain still drives its
# scan_out. The layout flow gives the host domain chains 14 and 15.
set host_chains {14 15}
set core_scan_inputs {}
set core_scan_outputs {}
set host_scan_inputs {}
set host_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain in $host_chains} {
        lappend host_scan_inputs [get_ports "scan_in\[$chain\]"]
        lappend host_scan_outputs [get_ports "scan_out\[$chain\]"]
    } else {
        lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
        lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
    }
}

set core_chain_outside [at_mean_arrival $core_chain_clock]
set core_chain_budget [expr {0.30 * $core_chain_period}]
set_input_delay {*}$core_chain_outside -max $core_chain_budget $core_scan_inputs
set_input_delay {*}$core_chain_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_chain_outside -max $core_chain_budget $core_scan_outputs
set_output_delay {*}$core_chain_outside -min 0 $core_scan_outputs

set host_chain_outside [at_mean_arrival $host_chain_clock]
set host_chain_budget [expr {0.30 * $host_chain_period}]
set_input_delay {*}$host_chain_outside -max $host_chain_budget $host_scan_inputs
set_input_delay {*}$host_chain_outside -min 0 $host_scan_inputs
set_output_delay {*}$host_chain_outside -max $host_chain_budget $host_scan_outputs
set_output_delay {*}$host_chain_outside -min 0 $host_scan_outputs
