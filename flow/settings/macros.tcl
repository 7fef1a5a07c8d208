# TRANSLATION MACROS
# Northwest arm, flush with its west and north core edges. Two back-to-back
# pairs, each pair facing its own channel. Four macros and two channels
# take 93.9 um of the 95 um arm.
set translation_channel 13.5

# DIGEST MACROS
# Southeast quarter, a two by two block with one shared channel, set back
# from the inner corner so that logic reaches the channel from the north.
set digest_channel 16.0
# Where the digest pairs go: by the inner corner (corner), or flush with
# the north and east core edges beside the translation macros
# (north_east), whose channel is then the width left, at least
# digest_min_channel. A gap of 0.5 um holds no row once the row halos are
# cut.
set digest_plan corner
set digest_min_channel 10.0
set digest_translation_gap 0.5
set digest_corner_gap_x 12.0
set digest_corner_gap_y 8.0
# The lowest and highest pins sit 0.05 um from a macro's edge, so stacked
# macros abutting each other leave the router no legal way into them.
set digest_stack_gap 0.96

# KEEP-OUTS
# Orientations that put the pins on the left (R0) or the right (MY) edge.
set macro_orientations {R0 MY}
# Soft blockage on the pin side, left to the hold buffers of repair.
set macro_pin_halo 3.0
# Rows are cut this far from every macro edge.
set macro_row_halo 0.5
# Pin grid of the macros: pin centres land on M4 tracks.
set macro_y_grid 0.048

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
