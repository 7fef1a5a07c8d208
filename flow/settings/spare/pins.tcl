# ECO-READY BASE: PINS
# The top level holds release 1.1's abstract for both speed bins, so every
# pin takes release 1.1's layer and shape from a list generated from its
# final DEF (make spare-pin-list). The grade's own pin stage centres the
# south edge on a trial placement of its netlist, which put those pins up to
# 0.7 um from release 1.1's.
source [file join [file dirname [info script]] pin_list.tcl]
