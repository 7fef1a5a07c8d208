# REPAIR
set eco_setup_margin 0
set eco_max_utilization 80

# HOLD BUFFERS
# Each endpoint that misses hold in some mode and corner gets a chain of
# these in front of it, long enough to reach the margin. The delay is one
# buffer's at FF with a short wire, taken low.
set eco_hold_cell BUFx2_ASAP7_75t_R
set eco_hold_buffer_delay 8
set eco_hold_margin 8

# CHECKS
# Endpoints under this slack, in ps, count as misses. Sign-off's own
# extraction read ingress inputs up to 1.8 ps worse than ours, and a guard
# of 3 ps left them at 1.3 ps there.
set eco_guard 5
