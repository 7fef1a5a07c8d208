source flow/common.tcl
settings place

read_stage 5_scan_swap
read_timing

set place_options {}
if {[info exists place_routability] && $place_routability} {
  lappend place_options -routability_driven
}
global_placement -timing_driven {*}$place_options -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 6_global_place
