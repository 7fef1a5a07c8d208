source flow/common.tcl
source flow/views_ports.tcl

# The routed block from its hand-off netlist and parasitics, with every
# port budget counted from the clock edge, as the model session counts it.
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set label [dict get {slow SS fast FF} $corner]
read_libraries $corner
read_verilog $views_dir/acetate_pim.v
link_design acetate_pim
read_spef $views_dir/acetate_pim_$label.spef
set ::mean_arrival_pins {}
read_sdc $views_dir/acetate_pim_$mode.sdc
set_propagated_clock [all_clocks]

write_port_timing $check_dir/flat_${mode}_$label.ports
add_forwarded_delays

# A forwarded clock and the registers share the block's clock tree, whose
# reconvergence pessimism the flat block removes and the model cannot. The
# forwarded checks are written both ways and compared without it.
write_forwarded_timing $check_dir/flat_${mode}_$label.crpr
set ::sta_crpr_enabled 0
write_forwarded_timing $check_dir/flat_${mode}_$label.forwarded
