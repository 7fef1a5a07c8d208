# SETTINGS
# Each stage reads the settings files it names. Where FLOW_SETTINGS names
# folders, a file of the same name in each is read after it, in the order
# given, and the last value stands: a grade keeps its own settings there,
# a layout built on a grade adds a folder after the grade's, and a run
# without any reads the first grade's settings alone.
proc settings {args} {
  set folders {}
  if {[info exists ::env(FLOW_SETTINGS)]} {
    set folders $::env(FLOW_SETTINGS)
  }
  foreach name $args {
    uplevel #0 [list source flow/settings/$name.tcl]
    foreach folder $folders {
      if {[file exists $folder/$name.tcl]} {
        uplevel #0 [list source $folder/$name.tcl]
      }
    }
  }
}

settings common

set flow_dir $::env(FLOW_DIR)

# Stages up to placement time the slow corner alone. From the clock tree
# on, repair sees both corners in one session.
proc read_libraries {{corners slow}} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [set ::${corners}_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage {stage {corners slow}} {
  read_libraries $corners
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

# Behind the tree the clocks are propagated, and the port budgets of the
# constraints count from the registers' mean clock arrival, so the
# constraints are read once the tree stands.
proc read_timing_with_tree {} {
  set ::clock_tree_built 1
  read_timing
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::clock_wire_layer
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

# FILL
# Fills the gaps in the rows and checks that every site of every row is
# taken by a cell.
proc fill_rows {fillers} {
  set block [ord::get_db_block]
  filler_placement $fillers
  global_connect
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict incr taken [$box yMin] [expr {[$box xMax] - [$box xMin]}]
  }
  set needed [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr needed [$box yMin] [expr {[$box xMax] - [$box xMin]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set open 0
  dict for {y width} $needed {
    set filled [expr {[dict exists $taken $y] ? [dict get $taken $y] : 0}]
    if {$filled != $width} {
      incr open
      if {$open <= 20} {
        puts [format "row at y = %.3f um: %.3f of %.3f um filled" [expr {double($y) / $dbu}] \
          [expr {double($filled) / $dbu}] [expr {double($width) / $dbu}]]
      }
    }
  }
  if {$open > 0} {
    error "$open rows are not filled"
  }
  puts "rows filled: [dict size $needed] row lines"
}

# HAND-OFF FILES
# The database, DEF and netlist are written before extraction, which drops
# the router's patches from the database. The netlist leaves out the cells
# without logic.
proc write_final {physical_cells} {
  write_db $::flow_dir/final.odb
  write_def $::flow_dir/final.def
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $physical_cells {
        if {[string match $pattern [$master getName]]} {
          lappend physical_masters [$master getName]
        }
      }
    }
  }
  write_verilog -remove_cells $physical_masters $::flow_dir/final.v
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::flow_dir/final.spef
  read_spef $::flow_dir/final.spef
}
