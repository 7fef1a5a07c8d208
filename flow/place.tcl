source flow/common.tcl
settings place

# Placement repair starts from scan stitching, or from the stage that a
# layout adds after it (PLACE_FROM).
read_stage $::env(PLACE_FROM)
read_timing
set block [ord::get_db_block]

# PORT BUFFERS
# Each port meets a buffer first, so that a neighbour sees one known load
# or drive. buffer_ports leaves the clock inputs out, which get one each.
buffer_ports -inputs -outputs
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set name [$bterm getName]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $clock_port_buffer \
      -buffer_name ${name}_port_buffer -net_name ${name}_buffered
  }
}

# REPAIR
estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
detailed_placement
improve_placement

# CHECKS
check_placement
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 8_place
write_verilog $flow_dir/8_place.v
