source flow/common.tcl

set views_dir $::env(VIEWS_DIR)
read_stage final slow

# The kit's extraction rules hold one process corner, so the slow and fast
# files come from one extraction, as the flow's final.spef does.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/acetate_pim_SS.spef
write_spef $views_dir/acetate_pim_FF.spef
