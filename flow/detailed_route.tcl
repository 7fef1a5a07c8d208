source flow/common.tcl
settings route

read_stage 10_global_route {slow fast}
read_timing_with_tree

# ROUTE
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $flow_dir/11_detailed_route.drc -droute_end_iter $detailed_route_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer -verbose 1

# ROUTING CHECK
# The router's own report lists each marker that it left.
set markers 0
set handle [open $flow_dir/11_detailed_route.drc]
foreach line [split [read $handle] "\n"] {
  if {[string match violation* $line]} {
    incr markers
  }
}
close $handle
puts "routing markers: $markers"

check_antennas

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 11_detailed_route
if {$markers > 0} {
  error "$markers routing markers left, see $flow_dir/11_detailed_route.drc"
}
