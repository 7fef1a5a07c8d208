source flow/common.tcl

# One corner a session, because with both loaded the fast model takes the
# slow clock-to-output. The top-level constraints have no set_driving_cell,
# which would count the clock port's driver into every arc.
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set label [dict get {slow SS fast FF} $corner]
read_stage final $corner
source $platform_dir/setRC.tcl
read_spef $views_dir/acetate_pim_$label.spef
read_sdc $views_dir/acetate_pim_$mode.sdc
set_propagated_clock [all_clocks]

puts [format "%s %s: setup %.1f ps, hold %.1f ps" $mode $label [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name acetate_pim_${mode}_$label $views_dir/acetate_pim_${mode}_$label.raw.lib
