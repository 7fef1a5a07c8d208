# TREE ROOTS
# Join cell of each clock mux, from whose output one tree is built, and
# the period that the build times it against.
set tree_roots {
  core_tree u_clock_mux.u_join 1000
  host_tree u_hclk_mux.u_join 4000
}

# MUX CELLS
# The joins and the gates that feed them take their SLVT twins, which the
# 75 ps given to the mux in the insertion budget counts on.
set slvt_suffix _ASAP7_75t_SL

# TREE CELLS
set tree_root_cell BUFx16f_ASAP7_75t_SL
set tree_cells {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# Without a bound the builder spends skew on data paths. Routing adds to
# this, and the core skew limit is 80 ps.
set tree_max_skew 40

# REPAIR
set cts_setup_margin 0
# The SRAMs' 50 ps hold time rests on a typical view only.
set cts_hold_margin 10
set cts_max_utilization 80

# BRANCHES
# Buffer that each SRAM clock pin and forwarded clock port gets
set branch_cell BUFx8_ASAP7_75t_SL
# Most levels that a branch may move up the tree to come no later than the
# registers
set branch_max_steps 4
