source flow/common.tcl
settings place

read_stage 5_scan_swap
read_timing

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 6_global_place
