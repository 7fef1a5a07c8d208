source flow/common.tcl

# One mode at one corner a session, on the final layout with its extracted
# parasitics, as the ECO checks read it.
set mode $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
read_stage final $corner
source $platform_dir/setRC.tcl
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# WORST SLACK
# One line: mode, corner, then for setup and for hold the worst slack and
# the total negative slack in ps and the worst endpoint.
set fields [list $mode $corner]
foreach {check delay} {setup max hold min} {
  set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack] 0]
  if {$path_end eq ""} {
    error "$mode $corner: no $check path"
  }
  # total_negative_slack already gives the user's unit (ps); a path's slack
  # comes in seconds.
  lappend fields $check [format %.2f [sta::time_sta_ui [$path_end slack]]] \
    [format %.2f [total_negative_slack -$delay]] [get_full_name [$path_end pin]]
}
set output [open $flow_dir/slack.$mode.$corner w]
puts $output [join $fields " "]
close $output
puts [join $fields " "]
