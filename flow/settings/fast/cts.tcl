# 1.2 GHZ GRADE: TREE ROOTS
# The same joins as the first grade, with the build timed at this grade's
# clk_hi and hclk periods, in ps.
set tree_roots {
  core_tree u_clock_mux.u_join 833.3
  host_tree u_hclk_mux.u_join 3333.3
}

# FORWARDED CLOCKS
# In the grade's first layout m_axis_aclk took a net two levels below the
# root, nearest its pin, and left 90 ps ahead of the registers' mean at SS
# (s_axis_aclk 4 ps). A forwarded clock more than this much early moves to
# a deeper net within the reach of its pin (flow/cts.tcl).
set port_branch_tolerance 20
set port_branch_reach 60
