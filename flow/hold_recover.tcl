source flow/common.tcl
settings finish
settings route
settings eco

# One mode, both corners, on the extracted layout: setup at SS, hold at FF.
read_stage final {slow fast}
set ::clock_tree_built 1
read_sdc $::env(RECOVER_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $flow_dir/final.spef
set block [ord::get_db_block]

# HOLD BUFFERS ON THE PORTS' WORST SETUP PATHS
# The tree stage mends hold on placement estimates, with a margin. A hold
# buffer on one of the worst setup paths from an input port goes again
# where the extracted layout leaves its every hold path at least the margin
# above zero without it. The ECO rounds after this check every mode and
# corner.
proc hold_through {pin} {
  set worst 1e9
  foreach path_end [find_timing_paths -through $pin -path_delay min -scene fast -group_path_count 1000 \
      -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

proc cell_delay {inst} {
  set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  set delay 0
  foreach pin [list $input $output] {
    lappend arrivals [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
  }
  lassign $arrivals input_rise input_fall output_rise output_fall
  return [expr {min($output_rise - $input_rise, $output_fall - $input_fall, $output_rise - $input_fall, $output_fall - $input_rise)}]
}

set candidates {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -scene slow \
    -group_path_count $::env(RECOVER_PATHS) -endpoint_path_count 1 -sort_by_slack] {
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[string match hold* $name] && [lsearch -exact $candidates $name] < 0} {
      lappend candidates $name
    }
  }
}
puts "hold recovery: [llength $candidates] hold buffers on the worst $::env(RECOVER_PATHS) setup paths from the ports"

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] 1
}
global_route -start_incremental
set removed 0
foreach name $candidates {
  # remove_buffers with no match would take every buffer
  if {[llength [get_cells -quiet $name]] != 1} {
    error "hold recovery: $name is not one cell"
  }
  set inst [get_cells $name]
  set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  set slack [hold_through $output]
  set delay [cell_delay $inst]
  # A buffer with no hold path here guards another mode, and stays.
  if {$slack > 1e6 || $slack - $delay < $eco_hold_margin} {
    puts [format "hold recovery: %s kept, hold %.1f ps, delay %.1f ps" $name $slack $delay]
    continue
  }
  remove_buffers $name
  incr removed
  puts [format "hold recovery: %s removed, hold %.1f ps, delay %.1f ps" $name $slack $delay]
}
puts "hold recovery: $removed removed"

# PLACEMENT AND ROUTE
# Nothing is written where no buffer went.
if {$removed > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  set bottom_layer [lindex [split $signal_layers -] 0]
  detailed_route -output_drc $flow_dir/recover.drc -droute_end_iter $detailed_route_iterations \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer -verbose 1
  set markers 0
  set handle [open $flow_dir/recover.drc]
  foreach line [split [read $handle] "\n"] {
    if {[string match violation* $line]} {
      incr markers
    }
  }
  close $handle
  puts "routing markers: $markers"
  if {$markers > 0} {
    error "$markers routing markers left, see $flow_dir/recover.drc"
  }

  fill_rows $filler_cells
  check_placement
  check_supplies

  write_stage 13_recover
  write_final $physical_cells
}
