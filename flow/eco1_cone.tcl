source flow/common.tcl
settings eco1

# FAN-IN CONE OF THE CHANGED REGISTERS
# Reads the netlist of the patched RTL and writes, for each changed
# register, the cells between its data pin and the registers, macros and
# ports that feed it. Each line of the cone file is one of
#   register INSTANCE PIN SOURCE
#   cell NAME MASTER
#   connect NAME PIN SOURCE
# where SOURCE is net:NAME for a net inside the cone, pin:INSTANCE/PIN for
# the output of a register or macro, or port:NAME for an input port.
read_libraries slow
read_verilog $::env(ECO1_NETLIST)
link_design $top
set block [ord::get_db_block]

proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach pattern $::eco1_sequential_masters {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

# The source of a net, as the cone file names it, and the cell that drives
# it when that cell belongs to the cone.
proc net_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port:[$bterm getName] ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_sequential $inst]} {
        return [list pin:[$inst getName]/[[$iterm getMTerm] getName] ""]
      }
      return [list net:[$net getName] $inst]
    }
  }
  error "net [$net getName] has no driver"
}

set lines {}
set seen [dict create]
foreach {name pin} $eco1_registers {
  set inst [eco1_find_register $block $name]
  set net [[$inst findITerm $pin] getNet]
  lassign [net_source $net] source driver
  lappend lines "register $name $pin $source"
  set queue {}
  if {$driver ne ""} {
    lappend queue $driver
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    if {[dict exists $seen [$cell getName]]} {
      continue
    }
    dict set seen [$cell getName] 1
    lappend lines "cell [$cell getName] [[$cell getMaster] getName]"
    foreach iterm [$cell getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [net_source [$iterm getNet]] source driver
      lappend lines "connect [$cell getName] [[$iterm getMTerm] getName] $source"
      if {![$iterm isOutputSignal] && $driver ne ""} {
        lappend queue $driver
      }
    }
  }
}

set handle [open $::env(ECO1_CONE) w]
puts $handle [join $lines "\n"]
close $handle
puts "eco1 cone: [dict size $seen] cells"
puts [join $lines "\n"]
