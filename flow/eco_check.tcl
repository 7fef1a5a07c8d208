source flow/common.tcl
settings eco

# One mode at one corner a session, with the extracted parasitics read
# before the constraints. The port budgets then count from the register
# nearest that corner's own mean arrival, as sign-off's do. With both
# corners or no parasitics loaded, the reference register moved and the
# input hold read 6 ps better than sign-off's.
if {[info exists ::env(ECO_GUARD)]} {
  set eco_guard $::env(ECO_GUARD)
}
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
read_stage final $corner
source $platform_dir/setRC.tcl
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# MISSES
# One line per endpoint under the guard: check, pin and slack in ps.
set output [open $flow_dir/eco_misses.$mode.$corner w]
set count 0
foreach {check delay} {setup max hold min} {
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $eco_guard] {
    puts $output [format "%s %s %.2f" $check [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
    incr count
  }
}
close $output
puts "$mode $corner: $count endpoints under $eco_guard ps of setup or hold slack"
