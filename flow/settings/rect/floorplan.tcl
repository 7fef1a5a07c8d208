# RECTANGULAR DIE (release 3.0): OUTLINE
# A rectangle of the L's height, 698 rows (188.46 um) of core with the same
# 1.08 um margin. Its width is the widest whole number of sites that keeps
# the die within the limits' 27,450 um2: 2,626 sites (141.804 um) give a
# die of 143.964 by 190.62 um, 27,442.4 um2. Release 2.3's floorplan
# content (cells, taps and macros) then starts at the utilization that the
# specification's section on the rectangular die derives and records.
set outline rectangle
set core_sites 2626
