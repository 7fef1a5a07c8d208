# FORWARDED CLOCK ALIGNMENT
# The delay cell that goes on a forwarded clock's own branch, right before
# its port. LVT scales between the corners much as the tree does.
set forwarded_cell BUFx2_ASAP7_75t_L
