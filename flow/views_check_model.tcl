source flow/common.tcl
source flow/views_ports.tcl

# The timing model alone in a wrapper of the block's ports, under the
# constraints of the mode that name no pin inside the block.
set check_dir $::env(VIEWS_CHECK_DIR)
set mode $::env(VIEWS_MODE)
set label $::env(VIEWS_LABEL)
read_liberty $::env(VIEWS_MODEL)
read_verilog $check_dir/acetate_pim_context.v
link_design acetate_pim_context
read_sdc $check_dir/boundary_$mode.sdc
set_propagated_clock [all_clocks]

write_port_timing $check_dir/model_${mode}_$label.ports
add_forwarded_delays
write_forwarded_timing $check_dir/model_${mode}_$label.forwarded
