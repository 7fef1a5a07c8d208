source flow/settings/common.tcl

set flow_dir $::env(FLOW_DIR)

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_stage {stage} {
  read_libraries
  read_db $::flow_dir/$stage.odb
}

# Constraints and wire values for every timed stage. Derates and
# uncertainty come with the constraints.
proc read_timing {} {
  read_sdc $::env(FLOW_SDC)
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use
}

proc write_stage {stage} {
  write_db $::flow_dir/$stage.odb
  write_def $::flow_dir/$stage.def
}

# Supply pins of every instance must sit on VDD or VSS
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 20} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}

# CONSTRAINT CHECK
# Every data endpoint must be timed. Output ports that carry a forwarded
# clock are clock sources, not endpoints, and are left out.
proc check_constraints {} {
  set listing $::flow_dir/unconstrained.txt
  check_setup -verbose -unconstrained_endpoints > $listing
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set open {}
  set handle [open $listing]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> endpoint] && [lsearch -exact $clock_ports $endpoint] < 0} {
      lappend open $endpoint
    }
  }
  close $handle
  if {[llength $open] > 0} {
    foreach endpoint [lrange $open 0 19] {
      puts "unconstrained endpoint: $endpoint"
    }
    error "[llength $open] endpoints are not constrained"
  }
  check_setup -verbose -no_clock -generated_clocks -loops
}

# CLOCK TRACE
# Cell and pin pairs that a clock passes through on its way to the registers
set clock_through_cells {BUF* A HB* A INV* A CKINV* A ICG* CLK}

# Follows a clock pin back through buffers, inverters and clock gates to
# the cell or port that roots its tree.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return "none"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return "none"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next ""
    foreach {pattern pin} $::clock_through_cells {
      if {[string match $pattern $master]} {
        set next [$inst findITerm $pin]
        break
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return [$inst getName]
    }
    set net [$next getNet]
  }
  return "none"
}
