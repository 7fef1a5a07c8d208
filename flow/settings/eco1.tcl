# ECO 1: STATUS.clk_lo_active reads 0 in test mode.
# The register whose input the change rewrites, and its data pin. Its
# fan-in cone is copied from the netlist of the patched RTL. A register is
# named as in the RTL: synthesis appends a suffix for the kind of flop it
# inferred (here a plain flop before, one with a synchronous clear after).
set eco1_registers {
  {u_lo_active_sync.stage[0]} D
}

# A cone ends at these cells' outputs (registers, clock gates, latches and
# the macros) and at the block's ports. The cone's own cells are copied.
set eco1_sequential_masters {DFF* SDF* ICG* DHL* DLL* ASYNC* fakeram*}

# Names of the copied cells and nets start with this, so that the frozen
# comparison and the run record can find them.
set eco1_prefix eco1_

# The one instance whose name, without the database's escapes and the
# suffix that synthesis appends after a $, is the register's RTL name.
proc eco1_find_register {block name} {
  set found {}
  foreach inst [$block getInsts] {
    set plain [string map {\\\[ \[ \\\] \]} [$inst getName]]
    if {[lindex [split $plain $] 0] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances for register $name"
  }
  return [lindex $found 0]
}
