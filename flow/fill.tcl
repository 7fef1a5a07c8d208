source flow/common.tcl
settings finish

read_stage 11_detailed_route
fill_rows $filler_cells
check_placement
check_supplies

write_stage 12_fill
