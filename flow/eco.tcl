source flow/common.tcl
settings finish
settings route
settings eco

read_stage final {slow fast}
read_timing_with_tree
read_spef $flow_dir/final.spef
set block [ord::get_db_block]

# MISSES
# Each mode at each corner was checked alone beforehand, as sign-off
# checks it, and left a list of the endpoints that miss.
set setup_misses 0
set hold_misses [dict create]
foreach entry $::env(MODE_SDCS) {
  set mode [lindex [split $entry :] 0]
  foreach corner {slow fast} {
    set handle [open $flow_dir/eco_misses.$mode.$corner]
    foreach line [split [read $handle] "\n"] {
      if {$line eq ""} {
        continue
      }
      lassign $line check pin slack
      if {$check eq "setup"} {
        incr setup_misses
      } elseif {![dict exists $hold_misses $pin] || $slack < [dict get $hold_misses $pin]} {
        dict set hold_misses $pin $slack
      }
    }
    close $handle
  }
}
puts "eco: $setup_misses setup misses, [dict size $hold_misses] endpoints miss hold"

# REPAIR
# Cells that the change neither adds nor resizes are locked while the new
# ones are legalized, so the routed neighbourhood stays where it is.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
if {$setup_misses > 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $eco_max_utilization
}
dict for {pin slack} $hold_misses {
  set count [expr {max(1, int(ceil(($eco_hold_margin - $slack) / $eco_hold_buffer_delay)))}]
  set name [string map {\[ \\[ \] \\]} $pin]
  for {set index 0} {$index < $count} {incr index} {
    if {[string first / $pin] < 0} {
      # An output port: the buffer goes after the driver of the port's net.
      set port_net [get_nets -of_objects [get_ports $name]]
      insert_buffer -buffer_cell $eco_hold_cell -net $port_net -buffer_name eco_hold -net_name eco_hold
    } else {
      insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins $name] -buffer_name eco_hold -net_name eco_hold
    }
  }
  puts [format "eco: %s at %.2f ps, %d hold buffers" $pin $slack $count]
}
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
puts "eco: $changed cells added or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ROUTE
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $flow_dir/eco.drc -droute_end_iter $detailed_route_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer -verbose 1
set markers 0
set handle [open $flow_dir/eco.drc]
foreach line [split [read $handle] "\n"] {
  if {[string match violation* $line]} {
    incr markers
  }
}
close $handle
puts "routing markers: $markers"
if {$markers > 0} {
  error "$markers routing markers left, see $flow_dir/eco.drc"
}

# FILL AND CHECKS
fill_rows $filler_cells
check_placement
check_supplies

write_stage 14_eco
write_final $physical_cells
