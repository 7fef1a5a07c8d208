# GLOBAL PLACEMENT
# At 0.65 the logic packed into the southwest and left the macro channels
# and the southeast empty.
set place_density 0.5
set place_seed 1

# REPAIR
# Cells may fill the rows up to this share while repair runs.
set repair_max_utilization 80
set setup_margin 0
