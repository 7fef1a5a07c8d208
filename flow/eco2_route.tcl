source flow/common.tcl
settings route
settings eco2

# ECO 2 ON RELEASE 2.1: ROUTING OF THE TOUCHED NETS
# A scratch session from the connect stage's DEF. Every net that the ECO
# did not touch keeps its wiring as fixed special wiring, shape for shape,
# so that the router can neither move nor rip it. The touched nets lose
# their wiring and are routed again on M2 to M5. The stage writes the
# scratch DEF, from which only the touched nets' wiring is taken.
read_libraries slow
read_def $flow_dir/13_eco2_connect.def
set block [ord::get_db_block]

set touched [dict create]
set handle [open $flow_dir/13_eco2_connect.nets]
foreach line [split [read $handle] "\n"] {
  if {$line ne ""} {
    dict set touched [lindex $line 0] 1
  }
}
close $handle

# HELD WIRING
set held 0
set shape_count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $touched [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shape_count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco2: $held nets held as special wiring ($shape_count shapes), [dict size $touched] nets to route"

# ROUTE
set bottom_layer [lindex [split $signal_layers -] 0]
set_routing_layers -signal $bottom_layer-$eco2_top_layer
set_global_routing_layer_adjustment $pin_access_layers $pin_access_adjustment
global_route -verbose
detailed_route -output_drc $flow_dir/14_eco2_route.drc -droute_end_iter $eco2_route_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $eco2_top_layer -verbose 1

set markers 0
set handle [open $flow_dir/14_eco2_route.drc]
foreach line [split [read $handle] "\n"] {
  if {[string match violation* $line]} {
    incr markers
  }
}
close $handle
puts "routing markers: $markers"
write_def $flow_dir/14_eco2_route.def
if {$markers > 0} {
  error "$markers routing markers left, see $flow_dir/14_eco2_route.drc"
}
