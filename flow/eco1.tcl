source flow/common.tcl
settings finish
settings route
settings eco1

# ECO 1 ON RELEASE 1.0
# Copies the fan-in cone of each changed register from the netlist of the
# patched RTL (the cone file of flow/eco1_cone.tcl) into release 1.0's
# routed database. A cone cell whose function and inputs an existing cell
# already has is not copied: that cell's output serves, and one that fed
# the register before is preferred. New cells are placed with every other
# cell locked, only the nets whose pins changed lose their wires, and the
# router routes them again.
read_libraries {slow fast}
read_db $::env(ECO1_START)
set block [ord::get_db_block]
read_timing_with_tree

# CONE FILE
set registers {}
set cells [dict create]
set connections [dict create]
set handle [open $::env(ECO1_CONE)]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  set words [split $line " "]
  switch [lindex $words 0] {
    register {
      lappend registers [lrange $words 1 3]
    }
    cell {
      dict set cells [lindex $words 1] [lindex $words 2]
    }
    connect {
      dict lappend connections [lindex $words 1] [lrange $words 2 3]
    }
    default {
      error "cone file: cannot read '$line'"
    }
  }
}
close $handle
if {[llength $registers] == 0} {
  error "cone file names no register"
}

# An input port reaches the logic through its input buffer, whose output
# net stands for it.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is not in the database"
  }
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc pin_net {path} {
  set slash [string last / $path]
  set name [string range $path 0 [expr {$slash - 1}]]
  set pin [string range $path [expr {$slash + 1}] end]
  set plain [lindex [split [string map {\\\[ \[ \\\] \]} $name] $] 0]
  set inst [eco1_find_register $::block $plain]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$path drives no net in the database"
  }
  return $net
}

# Function of a cell: its master without drive strength and flavour
proc cell_function {master} {
  regsub {x[0-9p]+_ASAP7_75t_(R|L|SL)$} $master "" function
  return $function
}

# The database net of a cone source, copying the cell that drives it when
# no existing cell does the same.
set net_of [dict create]
set added {}
set reused {}
set changed_nets [dict create]
set old_cone_nets [dict create]
foreach register $registers {
  lassign $register name pin source
  set iterm [[eco1_find_register $block $name] findITerm $pin]
  dict set old_cone_nets [[$iterm getNet] getName] 1
}

proc source_net {source} {
  if {[dict exists $::net_of $source]} {
    return [dict get $::net_of $source]
  }
  lassign [split $source :] kind name
  switch $kind {
    port {
      set net [port_net $name]
    }
    pin {
      set net [pin_net $name]
    }
    net {
      set net [copy_driver $name]
    }
    default {
      error "cone file: unknown source $source"
    }
  }
  dict set ::net_of $source $net
  return $net
}

proc copy_driver {cone_net} {
  set driver ""
  dict for {cell pins} $::connections {
    foreach entry $pins {
      if {[lindex $entry 1] eq "net:$cone_net" && [lindex $entry 0] in {Y QN Q CON SN}} {
        set driver $cell
        set output [lindex $entry 0]
      }
    }
  }
  if {$driver eq ""} {
    error "cone file: no cell drives $cone_net"
  }
  set master_name [dict get $::cells $driver]
  set inputs [dict create]
  foreach entry [dict get $::connections $driver] {
    lassign $entry pin source
    if {$pin ne $output} {
      dict set inputs $pin [source_net $source]
    }
  }

  # An existing cell of the same function on the same input nets
  set best ""
  set best_score -1
  set candidates {}
  if {[dict size $inputs] > 0} {
    set candidates [[lindex [dict values $inputs] 0] getITerms]
  }
  foreach sink $candidates {
    set inst [$sink getInst]
    if {[cell_function [[$inst getMaster] getName]] ne [cell_function $master_name]} {
      continue
    }
    set same 1
    dict for {pin net} $inputs {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
        set same 0
      }
    }
    set out [$inst findITerm $output]
    if {!$same || $out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set score [dict exists $::old_cone_nets [[$out getNet] getName]]
    if {$score > $best_score} {
      set best $inst
      set best_score $score
    }
  }
  if {$best ne ""} {
    lappend ::reused "[$best getName] for $driver"
    return [[$best findITerm $output] getNet]
  }

  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set name [regsub -all {[^A-Za-z0-9_]} $::eco1_prefix$driver _]
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block [regsub -all {[^A-Za-z0-9_]} $::eco1_prefix$cone_net _]]
  [$inst findITerm $output] connect $net
  dict for {pin input} $inputs {
    [$inst findITerm $pin] connect $input
    dict set ::changed_nets [$input getName] $input
  }
  dict set ::changed_nets [$net getName] $net
  lappend ::added $inst
  return $net
}

# REWIRING
global_route -start_incremental
set removed {}
foreach register $registers {
  lassign $register name pin source
  set inst [eco1_find_register $block $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set new [source_net $source]
  if {$new eq $old} {
    puts "eco1: [$inst getName]/$pin is unchanged"
    continue
  }
  $iterm disconnect
  $iterm connect $new
  dict set changed_nets [$old getName] $old
  dict set changed_nets [$new getName] $new
  puts "eco1: [$inst getName]/$pin moved from [$old getName] to [$new getName]"

  # Logic that drove only the old input is swept, back to the registers.
  set queue [list $old]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
      continue
    }
    set master [[$driver getMaster] getName]
    set sequential 0
    foreach pattern $eco1_sequential_masters {
      if {[string match $pattern $master]} {
        set sequential 1
      }
    }
    if {$sequential} {
      continue
    }
    foreach term [$driver getITerms] {
      set input [$term getNet]
      if {![$term isOutputSignal] && $input ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
        lappend queue $input
        dict set changed_nets [$input getName] $input
      }
    }
    lappend removed "[$driver getName] $master"
    dict unset changed_nets [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
foreach entry $reused {
  puts "eco1: reused $entry"
}
foreach entry $removed {
  puts "eco1: removed $entry"
}

# PLACEMENT
# Each new cell starts at the centre of the pins it joins; the legalizer
# then finds it a free place with every other cell locked.
remove_fillers
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst $added {
  set x 0
  set y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set box [[$other getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  set box [$inst getBBox]
  puts [format "eco1: added %s %s at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ROUTING
# Only the nets whose pins changed lose their wires.
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco1: net $name is routed again"
}
global_route -end_incremental
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $flow_dir/15_eco1.drc -droute_end_iter $detailed_route_iterations \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer -verbose 1
set markers 0
set handle [open $flow_dir/15_eco1.drc]
foreach line [split [read $handle] "\n"] {
  if {[string match violation* $line]} {
    incr markers
  }
}
close $handle
puts "routing markers: $markers"
if {$markers > 0} {
  error "$markers routing markers left, see $flow_dir/15_eco1.drc"
}

# FILL AND CHECKS
fill_rows $filler_cells
check_placement
check_supplies
puts "eco1: [llength $added] cells added, [llength $reused] reused, [llength $removed] removed,\
 [dict size $changed_nets] nets routed again"

write_stage 15_eco1
write_final $physical_cells
