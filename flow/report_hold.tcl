source flow/common.tcl

# One mode at one corner a session, on the final layout with its extracted
# parasitics, as the ECO checks read it.
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set count $::env(HOLD_COUNT)
read_stage final $corner
source $platform_dir/setRC.tcl
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# WORST HOLD ENDPOINTS
# Slack in ps, the launch and capture clocks, the startpoint, the endpoint
# pin and the capture clock's arrival at it.
set output [open $flow_dir/hold.$mode.$corner w]
set written 0
foreach path_end [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack] {
  incr written
  set start [get_full_name [$path_end startpoint]]
  set launch [$path_end startpoint_clock]
  set launch [expr {$launch eq "NULL" ? "none" : [get_name $launch]}]
  set capture [get_name [$path_end endpoint_clock]]
  puts $output [format "%.2f %s %s %s %s %.1f" [sta::time_sta_ui [$path_end slack]] $launch $capture \
    $start [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end target_clk_arrival]]]
  if {$written >= $count} {
    break
  }
}
close $output
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
