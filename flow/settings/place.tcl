# GLOBAL PLACEMENT
# At 0.65 the logic packed into the southwest and left the macro channels
# and the southeast empty.
set place_density 0.5
set place_seed 1

# REPAIR
# Cells may fill the rows up to this share while repair runs.
set repair_max_utilization 80
set setup_margin 0

# PORT BUFFERS
# Clock inputs take a buffer of the tree's kind, which the insertion
# budget counts in the port driver and trunk.
set clock_port_buffer BUFx8_ASAP7_75t_SL
