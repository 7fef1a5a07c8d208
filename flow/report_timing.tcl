source flow/common.tcl

# One mode a session. A stage before the tree is timed at the slow corner
# with ideal clocks, and one behind it at the corners in REPORT_CORNERS with
# the clocks propagated.
set mode $::env(REPORT_MODE)
set stage $::env(REPORT_STAGE)
set tree [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)}]
set corners slow
if {$tree} {
  set corners [split $::env(REPORT_CORNERS) ,]
}
read_stage $stage $corners
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$tree} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $clock_wire_layer
}

# PARASITICS
# Extracted from detailed routes, else estimated from the global routes or
# the placement.
set wires 0
set guides 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wires
  }
  if {[llength [$net getGuides]] > 0} {
    incr guides
  }
}
if {$wires > 0} {
  set parasitics extracted
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} elseif {$guides > 0} {
  set parasitics global_route
  estimate_parasitics -global_routing
} else {
  set parasitics placement
  estimate_parasitics -placement
}

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -violators
set report [open $flow_dir/$stage.$mode.timing w]
puts $report "${mode}_parasitics $parasitics"
foreach corner $corners {
  set suffix _$corner
  set scene [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
  puts $report "${mode}_setup_wns_ps$suffix [format %.1f [worst_slack -max {*}$scene]]"
  puts $report "${mode}_setup_tns_ps$suffix [format %.1f [total_negative_slack -max {*}$scene]]"
  puts $report "${mode}_hold_wns_ps$suffix [format %.1f [worst_slack -min {*}$scene]]"
  puts $report "${mode}_hold_tns_ps$suffix [format %.1f [total_negative_slack -min {*}$scene]]"
}
close $report
