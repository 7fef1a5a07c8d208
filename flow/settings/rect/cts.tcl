# REPAIR
# With the placement repair no longer sizing the whole design for the mux's
# gate enable, repairs that aim at zero left the parser and digest paths at
# +18 ps at SS on the extracted layout. 30 ps in hand at the tree and global
# route stages gave +58 ps, with fewer SLVT cells (2.7 against 3.0 %).
set cts_setup_margin 30
