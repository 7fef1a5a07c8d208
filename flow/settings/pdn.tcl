# RAILS
set rail_width 0.018

# STRAPS
# M5 and M6 carry the rails to M7, whose straps are the block's supply pins.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 10.8
set m7_offset 2.0

# VIAS
# Stock via arrays between M6 and M7 break the V6 spacing rule.
set m6_m7_cut_pitch 0.078

# MACROS
set macro_grid_halo 0.5
