# The rectangle's layout constraints: the grade's, with the clock mux's
# gates given their clock latency until the tree is built.
source [file join [file dirname [file dirname [file normalize [info script]]]] fast flow.sdc]

# CLOCK MUX GATES BEFORE THE TREE
# Under ideal clocks the placer times a clock gate's enable as if the whole
# tree to come stood behind its clock pin. The mux's two gates sit at the
# tree's root, right behind the clock port buffer, and their enables come
# from flops beside them, so placement repair chased a -210 ps miss there
# and resized the whole design. Each gate's clock pin gets the latency it
# has once the tree stands (30.8 and 31.4 ps at SS in release 3.0's tree
# stage). From the tree stage on, clocks are propagated and this is not read.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 31 [get_pins {u_clock_mux.u_hi_gate.g_x4.u_icg/CLK u_clock_mux.u_lo_gate.g_x4.u_icg/CLK}]
}
