# GLOBAL PLACEMENT
# With the clock mux's gate enables timed right, the parser's logic near
# (31, 50) um packed to 112% of what detailed routing can fill and left one
# M5 track of overflow at global route. Routability-driven placement spreads
# it (101% at the tightest place).
set place_routability 1
