# RECTANGULAR DIE (release 3.0): PINS
# The capture block abuts the west edge as before, so the ingress ports
# alone take release 1.1's pins from the pin list; the stage places the
# rest. The match output leaves by the east edge, next to the match logic
# and the record FIFO, south of the macro band; the south edge keeps
# release 1.1's order, centred on this floorplan's registers.
set pin_list_ports {s_axis_*}
set match_edge east

# The south edge stays where release 3.0's centre of registers put it, so
# that a netlist of later releases keeps release 3.0's abstract.
set south_centre_x 65.251694
