# LAYERS
# Vertical edges take pins on horizontal layers, horizontal edges on
# vertical ones. Each edge alternates between its two layers.
set vertical_edge_layers {M4 M6}
set horizontal_edge_layers {M5 M7}
set pin_length 0.144
set pin_min_tracks 3
# Tracks under supply straps are skipped, so a group of pins at a fixed
# pitch gets a span this much longer than the pitch alone needs.
set span_factor 1.25
set corner_avoidance 2.0
# Supply straps are wide metal, which the kit spaces 0.072 um from any
# other wire on M4 to M7, so a pin track keeps that much from a strap edge.
set pin_strap_spacing 0.072

# WEST EDGE
# Ingress in the capture block's bit order, south to north, on the southern
# half only.
set west_span {2.0 95.5}

# MATCH OUTPUT EDGE
# notch: the notch's two edges, as below; east: the die's east edge, from
# east_span_low (um above the die's south edge) at east_pin_pitch.
set match_edge notch
set east_span_low 60.0
set east_pin_pitch 0.192

# NOTCH EDGES
# Match output, from the inner corner outward. The router models the notch
# as an obstruction on every layer, so pins stand back from it.
set notch_corner_gap 1.0
set notch_pin_pitch 0.192
set notch_setback 0.1
# Every data bit runs along the notch's south edge. The vertical edge ends
# under the translation macros, and data pins there came within 3 um of them.
set notch_south_bits 128

# SOUTH EDGE
set south_pin_pitch 0.384
set south_group_gap 2.0

# TRIAL PLACEMENT
# Finds the centre of the core registers, under which the clock pins go.
set trial_density 0.6
