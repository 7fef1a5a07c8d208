source flow/common.tcl
settings finish
settings route
settings eco

read_stage final {slow fast}
read_timing_with_tree
read_spef $flow_dir/final.spef
set block [ord::get_db_block]

# DELAY CELLS
# FORWARDED_CELLS lists each port with the number of cells it takes in this
# round. Each new cell drives the port, after the ones before it.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
foreach {port count} $::env(FORWARDED_CELLS) {
  for {set index 0} {$index < $count} {incr index} {
    set port_net [get_nets -of_objects [get_ports $port]]
    insert_buffer -buffer_cell $forwarded_cell -net $port_net -buffer_name ${port}_align -net_name ${port}_align
  }
  puts "forwarded: $port takes $count cells of $forwarded_cell"
}

# PLACEMENT
# Every cell that stood before is locked while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ROUTE
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $flow_dir/forwarded.drc -droute_end_iter $detailed_route_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer -verbose 1
set markers 0
set handle [open $flow_dir/forwarded.drc]
foreach line [split [read $handle] "\n"] {
  if {[string match violation* $line]} {
    incr markers
  }
}
close $handle
puts "routing markers: $markers"
if {$markers > 0} {
  error "$markers routing markers left, see $flow_dir/forwarded.drc"
}

# FILL AND CHECKS
fill_rows $filler_cells
check_placement
check_supplies

write_stage 13_forwarded
write_final $physical_cells
