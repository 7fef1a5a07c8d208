source flow/common.tcl

set views_dir $::env(VIEWS_DIR)
read_stage final slow

# Every layer that the block uses is closed over the whole bounding box
# here. The LEF script then cuts the obstructions back to the outline and
# opens the layers above the top routing layer.
write_abstract_lef -bloat_occupied_layers $views_dir/acetate_pim.raw.lef

# OUTLINE
# Die polygon in database units and the top routing layer, for the LEF script
set block [ord::get_db_block]
set outline [open $views_dir/acetate_pim.outline w]
puts $outline "units [$block getDefUnits]"
puts $outline "top_layer $top_routing_layer"
puts $outline "die [join [concat {*}[[$block getDieAreaPolygon] getPoints]]]"
close $outline
