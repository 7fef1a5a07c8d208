source flow/common.tcl
settings route

read_stage 9_cts {slow fast}
read_timing_with_tree

# ROUTE
set_global_routing_layer_adjustment $pin_access_layers $pin_access_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_adjustment
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $flow_dir/10_global_route_congestion.rpt -verbose

# REPAIR
# Repair runs inside an incremental session, so the nets it touches are
# routed again when it closes.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -max_utilization $route_max_utilization
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $route_max_utilization
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $route_max_utilization
detailed_placement
global_route -end_incremental

# ANTENNAS
# The ASAP7 technology LEF defines no antenna rules, so the check finds
# nothing and there is nothing for repair_antennas to do.
check_antennas

# CHECKS
check_placement
global_connect
check_supplies
check_constraints

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 10_global_route
