# REPAIR
# As at the tree stage (cts.tcl)
set route_setup_margin 30
