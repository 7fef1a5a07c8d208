source flow/common.tcl
source flow/settings/place.tcl

read_stage 7_scan_stitch
read_timing

# REPAIR
estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
detailed_placement
improve_placement

# CHECKS
check_placement
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 8_place
write_verilog $flow_dir/8_place.v
