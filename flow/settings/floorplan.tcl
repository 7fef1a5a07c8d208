# OUTLINE
# L, or rectangle: a box of core_rows by core_sites with no notch, whose
# code paths in the stages and scripts are chosen by this setting.
set outline L
# The core is an L: a bounding box of core_rows by core_sites with the
# northeast notch of notch_rows by notch_sites cut away. A 189.0 by
# 188.46 um box with a 92.99 by 92.88 um notch puts the cells, taps and
# macros of the floorplan at 52 % of the L, and keeps the die's bounding
# box under 36,550 um2.
set core_rows 698
set core_sites 3500
set notch_rows 344
set notch_sites 1722
set core_margin 1.08
