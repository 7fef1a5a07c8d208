source flow/common.tcl

# The failing setup paths of one mode at one corner, one path an endpoint,
# on a final layout with its extracted parasitics: every pin of each path
# with the cell behind it, for the sorting into classes.
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set count $::env(PATHS_COUNT)
read_stage final $corner
source $platform_dir/setRC.tcl
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0 \
  -fields {input_pins fanout} -digits 2 > $flow_dir/paths.$mode.$corner.rpt
puts "$mode $corner: [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]] failing endpoints"
