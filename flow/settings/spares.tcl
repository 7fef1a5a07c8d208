# ECO-READY BASE: SPARE CLUSTERS
# Read by the spare plan (scripts/spare_plan.py), the spare stage and the
# spare check. One plain value per line.

# CLUSTER
# One cell of each function, at the smallest drive that the flow allows
# (the don't-use list bars the xp and x1p cells), in the grade's logic
# flavour. The functions that the grade's netlist uses most get a second
# cell each, spare_extra of them.
set spare_flavour L
set spare_cells {INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 AOI22x1 XOR2x1 XNOR2x1}
set spare_extra 3
set spare_flop SDFHx1
set spare_flops 2
set spare_tie_lo TIELOx1
set spare_tie_hi TIEHIx1
# Rows that a cluster spans, its cells packed around its centre
set spare_cluster_rows 3

# GRID
# Staggered: cluster rows 54 placement rows (14.58 um) apart, clusters 550
# sites (29.70 um) apart in a row, alternate rows offset by half that. A
# point cluster would then reach every point within (14.58 + 14.85) / 2 =
# 14.72 um; the rest of the 15 um target is for the spread of a cluster's
# cells, whose offsets are the same in every cluster. 15 um is no whole
# number of 0.27 um rows, and 56 rows would reach 15.06 um.
set spare_row_pitch 54
set spare_column_pitch 550
# Phase of the grid: its first cluster row this many rows up, its columns
# this share of the pitch to the east. Of the 24 phases that the plan's
# search tries (scripts/spare_plan.py --search), this needs the fewest
# clusters.
set spare_row_phase 36
set spare_column_phase 0.0
# Routed (Manhattan) reach from every free site to the nearest cell of each
# type, in um
set spare_reach 15.0

# MACRO CHANNELS
# A gap between two macros' halos no wider than this, in um, is a channel,
# and gets one cluster every spare_channel_pitch um along it.
set spare_channel_width 20.0
set spare_channel_pitch 30.0

# CLOCKS OF THE SPARE FLOPS
# Each spare flop takes the ungated root net of the clock that most of the
# nearest this many registers have.
set spare_domain_registers 16
