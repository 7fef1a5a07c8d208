# 1.2 GHZ GRADE: TREE ROOTS
# The same joins as the first grade, with the build timed at this grade's
# clk_hi and hclk periods, in ps.
set tree_roots {
  core_tree u_clock_mux.u_join 833.3
  host_tree u_hclk_mux.u_join 3333.3
}
