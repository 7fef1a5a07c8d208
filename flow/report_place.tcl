source flow/common.tcl

read_stage 8_place
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report [open $flow_dir/8_place.report w]

# CELLS
set placed 0
set physical 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE_WELLTAP* $type] || [string match ENDCAP* $type]} {
    incr physical
  } else {
    incr placed
  }
}
puts $report "placed_cells $placed"
puts $report "tap_and_endcap_cells $physical"

# CONGESTION
# Global route of the placement, without clock trees, to read the overflow
# by layer. Nothing of it is kept.
global_route -allow_congestion -verbose -congestion_report_file $flow_dir/8_place_congestion.rpt
close $report
