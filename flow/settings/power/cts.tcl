# LOW-POWER DIE: MACRO CLOCK GATES
# Each SRAM macro is clocked through a clock gate of its own in its wrapper.
# The tree stage hangs the gate, not the macro pin, on the macro's branch,
# so that the gating survives the build (flow/cts.tcl).
set macro_clock_gates 1
