source flow/common.tcl

# One mode a session, at the slow corner, with ideal clocks
set mode $::env(REPORT_MODE)
read_stage $::env(REPORT_STAGE)
read_sdc $::env(REPORT_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -violators
set report [open $flow_dir/$::env(REPORT_STAGE).$mode.timing w]
puts $report "${mode}_setup_wns_ps [format %.1f [worst_slack -max]]"
puts $report "${mode}_setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $report "${mode}_hold_wns_ps_slow [format %.1f [worst_slack -min]]"
close $report
