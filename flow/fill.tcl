source flow/common.tcl
source flow/settings/finish.tcl

read_stage 11_detailed_route
fill_rows $filler_cells
check_placement
check_supplies

write_stage 12_fill
