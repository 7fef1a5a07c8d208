# OUTLINE
# The core is an L: a bounding box of core_rows by core_sites with the
# northeast notch of notch_rows by notch_sites cut away. A 190.08 um box
# puts the synthesized cells and the macros at about 52 % of the L.
set core_rows 704
set core_sites 3520
set notch_rows 352
set notch_sites 1760
set core_margin 1.08
