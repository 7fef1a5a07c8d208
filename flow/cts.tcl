source flow/common.tcl
settings cts
settings macros

read_stage 8_place {slow fast}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre_of {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# MUX CELLS
# Each join and the cells that drive its clock inputs, which are the legs'
# gates on the core join.
foreach {clock join period} $tree_roots {
  set inst [$block findInst $join]
  if {$inst eq "NULL"} {
    error "no clock join $join"
  }
  set mux_cells [list $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend mux_cells [$driver getInst]
    }
  }
  foreach cell $mux_cells {
    set master [[$cell getMaster] getName]
    regsub {_ASAP7_75t_[A-Z]+$} $master $slvt_suffix twin_name
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "no SLVT twin for $master"
    }
    $cell swapMaster $twin
    puts "mux cell [$cell getName]: $master -> $twin_name"
  }
}

# TREE ROOTS
# The constraints' clocks start at the ports and run through both legs, so
# the builder would buffer the legs as part of one clock and not the other.
# These clocks exist for the build alone and start at the joins.
foreach {clock join period} $tree_roots {
  create_clock -name $clock -period $period [get_pins $join/Y]
}

# FORWARDED CLOCKS
# The output ports that carry the core clock are taken off the join, whose
# wire to the west edge alone took 75 ps, and each gets a buffer of its
# own on the tree after the build. A port on the join's own net leaves it
# for a net of its own. A port behind a chain of buffers that feeds nothing
# else loses the chain.
set core_join [$block findInst [lindex $tree_roots 1]]
set core_net [[$core_join findITerm Y] getNet]
set forwarded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq $core_net} {
    set root_net [odb::dbNet_create $block core_clock]
    foreach iterm [$core_net getITerms] {
      $iterm disconnect
      $iterm connect $root_net
    }
    set core_net $root_net
    lappend forwarded $bterm
    continue
  }
  set chain {}
  set links {}
  while {$net ne $core_net} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [llength [$net getITerms]] > [expr {[llength $chain] == 0 ? 1 : 2}]} {
      set chain {}
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net ne $core_net} {
      lappend links $net
    }
  }
  if {[llength $chain] > 0} {
    foreach buffer $chain {
      odb::dbInst_destroy $buffer
    }
    foreach link $links {
      odb::dbNet_destroy $link
    }
    lappend forwarded $bterm
  }
}
puts "forwarded clocks: [lmap bterm $forwarded {$bterm getName}]"

# SRAM CLOCKS
# Taken off before the build, which would give the macros a tree of their
# own, and hung on the register tree after it. Where the settings give
# macro_clock_gates, each macro's clock comes from a clock gate of its own:
# the gate's clock pin is taken off instead, so that the macro stays on the
# gate's output, and the gate takes its SLVT twin to drive the macro pin.
set macro_clocks {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {[info exists macro_clock_gates] && $macro_clock_gates} {
    set driver [driver_of [$clock_pin getNet]]
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "no clock gate drives the clock pin of [$inst getName]"
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    regsub {_ASAP7_75t_[A-Z]+$} $master $slvt_suffix twin_name
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "no SLVT twin for $master"
    }
    $gate swapMaster $twin
    puts "macro gate [$gate getName]: $master -> $twin_name"
    set clock_pin [$gate findITerm CLK]
    dict set macro_gates $clock_pin $inst
  }
  lappend macro_clocks $clock_pin
  $clock_pin disconnect
}

# BUILD
unset_dont_use $tree_cells
unset_dont_use $tree_root_cell
clock_tree_synthesis -root_buf $tree_root_cell -buf_list $tree_cells -max_skew $tree_max_skew \
  -no_tree_balance
set_dont_use $dont_use
report_cts

# SPARE FLOPS
# Where the layout holds spare cells (spare_prefix), its spare flops are
# leaves of the tree now, and nothing after the build may resize or move
# them. Before it they could not be dont_touch, since the builder moves
# their clock pins to its leaves.
if {[info exists spare_prefix]} {
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && [[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
      incr spare_flops
    }
  }
  puts "spare flops set dont_touch: $spare_flops"
}

# BRANCHES FOR MACROS AND PORTS
# Each SRAM clock pin and forwarded clock port gets a buffer of its own,
# placed at the pin and driven from the ungated net of the tree, above the
# register leaves, that has a pin nearest to it. So it sits at the depth of
# the registers, and no clock gate can stop it.
proc nearest_net {nets x y} {
  set best ""
  set best_distance 1e9
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [centre_of [$iterm getBBox]] pin_x pin_y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

proc branch_buffer {name net x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::branch_cell] $name]
  [$buffer findITerm A] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set branch_nets {}
set nets [list $core_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      set leaf 1
    }
  }
  if {!$leaf} {
    lappend branch_nets $net
  }
}

set branches {}
set port_branches {}
set index 0
foreach clock_pin $macro_clocks {
  if {[dict exists $macro_gates $clock_pin]} {
    set inst [dict get $macro_gates $clock_pin]
  } else {
    set inst [$clock_pin getInst]
  }
  lassign [centre_of [[$inst findITerm clk] getBBox]] x y
  # R0 macros have their pins on the west edge, MY macros on the east edge.
  set side [expr {[$inst getOrient] eq "R0" ? -1.0 : 1.0}]
  set x [expr {$x + $side * $macro_pin_halo / 2.0}]
  lassign [nearest_net $branch_nets $x $y] net distance
  if {$net eq ""} {
    error "no net of the tree for [$inst getName]"
  }
  set buffer [branch_buffer clkbuf_macro_$index $net $x $y]
  set branch [odb::dbNet_create $block clknet_macro_$index]
  [$buffer findITerm Y] connect $branch
  $clock_pin connect $branch
  # A macro's gate moves to its pin, beside its branch buffer.
  if {[dict exists $macro_gates $clock_pin]} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set gate [$clock_pin getInst]
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
  }
  lappend branches $buffer [get_pins [$inst getName]/clk]
  incr index
}
foreach bterm $forwarded {
  lassign [centre_of [$bterm getBBox]] x y
  lassign [nearest_net $branch_nets $x $y] net distance
  set buffer [branch_buffer clkbuf_[$bterm getName] $net $x $y]
  [$buffer findITerm Y] connect [$bterm getNet]
  lappend branches $buffer [get_ports [$bterm getName]]
  lappend port_branches $buffer [get_ports [$bterm getName]]
}
detailed_placement

# BRANCH DEPTH
# A branch that ends later than the registers' mean arrival moves up the
# tree one level at a time. Early is harmless: an SRAM's read takes 218 ps,
# far more than the hold of any register it feeds.
proc late_arrival {pin clock} {
  set text [with_output_to_variable arrival {report_arrival -scene slow $pin}]
  if {![regexp "\\($clock \\^\\) r \\S+:(\\S+)" $arrival -> late] || $late eq "---"} {
    return ""
  }
  return $late
}

set core_clock [lindex $tree_roots 0]
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set late [late_arrival $pin $core_clock]
  if {$late ne ""} {
    set total [expr {$total + $late}]
    incr count
  }
}
set register_mean [expr {$total / $count}]
puts [format "core registers: %d, mean late arrival %.1f ps" $count $register_mean]
foreach {buffer pin} $branches {
  for {set step 0} {$step < $branch_max_steps} {incr step} {
    set late [late_arrival $pin $core_clock]
    set net [[$buffer findITerm A] getNet]
    set driver [driver_of $net]
    if {$late <= $register_mean || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent
    estimate_parasitics -placement
  }
  puts [format "branch %s: %s from %s, late arrival %.1f ps" [$buffer getName] [get_full_name $pin] \
    [[[$buffer findITerm A] getNet] getName] [late_arrival $pin $core_clock]]
}

# PORT BRANCH ALIGNMENT
# Where the settings give port_branch_tolerance (ps), a forwarded clock that
# ends earlier than the registers' mean arrival by more than that moves to
# the ungated net within port_branch_reach (um) of its pin whose own arrival,
# plus the delay that the port's buffer and wire add now, comes nearest the
# mean. An early forwarded clock costs the neighbour setup time, since the
# port budgets count from the registers' mean.
proc net_arrival {net clock} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [late_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $clock]
    }
  }
  return ""
}

if {[info exists port_branch_tolerance]} {
  foreach {buffer pin} $port_branches {
    set late [late_arrival $pin $core_clock]
    if {$late >= $register_mean - $port_branch_tolerance} {
      continue
    }
    set current [[$buffer findITerm A] getNet]
    set added [expr {$late - [net_arrival $current $core_clock]}]
    lassign [centre_of [[$buffer findITerm A] getBBox]] x y
    set best $current
    set best_error [expr {abs($late - $register_mean)}]
    foreach net $branch_nets {
      lassign [nearest_net [list $net] $x $y] near distance
      if {$near eq "" || $distance > $port_branch_reach} {
        continue
      }
      set arrival [net_arrival $net $core_clock]
      if {$arrival eq ""} {
        continue
      }
      set error [expr {abs($arrival + $added - $register_mean)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne $current} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
      estimate_parasitics -placement
    }
    puts [format "port branch %s: %s from %s, late arrival %.1f ps (was %.1f ps from %s)" [$buffer getName] \
      [get_full_name $pin] [$best getName] [late_arrival $pin $core_clock] $late [$current getName]]
  }
}

# CONSTRAINTS BEHIND THE TREE
delete_clock -all
read_timing_with_tree
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $cts_max_utilization
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $cts_max_utilization
detailed_placement
check_placement

# CHECKS
global_connect
check_supplies
check_constraints

estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 9_cts
