source flow/common.tcl
settings scan

read_stage 6_global_place
read_timing
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Driver of a net behind buffers and inverters, or "" for a port or none
proc source_register {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return $driver
    }
    set name [$master getName]
    if {![string match BUF* $name] && ![string match *INV* $name] && ![string match HB* $name]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# SCAN FLOPS BY DOMAIN
set domains [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}
dict for {domain flops} $domains {
  foreach inst $flops {
    set source [source_register [[$inst findITerm D] getNet]]
    if {$source ne "" && [$source findITerm CLK] ne "NULL"} {
      if {[clock_root [$source findITerm CLK]] ne $domain} {
        dict set first_stages [$inst getName] 1
      }
    }
  }
}
set total 0
dict for {domain flops} $domains {
  puts "domain $domain: [llength $flops] scan flops"
  incr total [llength $flops]
}
puts "synchronizer first stages: [dict size $first_stages]"

# CHAINS PER DOMAIN
# Shares of the chains follow the domains' sizes, at least one each.
set shares [dict create]
set given 0
dict for {domain flops} $domains {
  set share [expr {max(1, int(ceil(double([llength $flops]) / $chain_max_length)))}]
  dict set shares $domain $share
  incr given $share
}
while {$given < $chain_count} {
  set widest ""
  set widest_length 0
  dict for {domain flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $shares $domain]}]
    if {$length > $widest_length} {
      set widest $domain
      set widest_length $length
    }
  }
  dict incr shares $widest
  incr given
}
if {$given > $chain_count} {
  error "$total scan flops need $given chains of at most $chain_max_length"
}

# SERPENTINE ORDER
# Flops are ordered along horizontal strips, alternately west to east and
# east to west, and each domain's order is cut into its chains. The largest
# domain takes the lowest chain numbers.
set by_size {}
dict for {domain flops} $domains {
  lappend by_size [list $domain [llength $flops]]
}
set chains {}
foreach item [lsort -integer -decreasing -index 1 $by_size] {
  set domain [lindex $item 0]
  set flops [dict get $domains $domain]
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set strip [expr {int(floor($y / $chain_strip_height))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  # lsort is stable, so the second sort keeps each strip's order
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  set share [dict get $shares $domain]
  set count [llength $ordered]
  for {set index 0} {$index < $share} {incr index} {
    set first [expr {$index * $count / $share}]
    set last [expr {($index + 1) * $count / $share - 1}]
    set chain {}
    foreach item [lrange $ordered $first $last] {
      lappend chain [lindex $item 2]
    }
    # A chain must not end on a synchronizer's first stage: move the
    # nearest other flop to the end.
    set end [expr {[llength $chain] - 1}]
    for {set position $end} {$position >= 0} {incr position -1} {
      if {![dict exists $first_stages [[lindex $chain $position] getName]]} {
        break
      }
    }
    if {$position < 0} {
      error "chain of $domain holds only synchronizer first stages"
    }
    if {$position != $end} {
      set moved [lindex $chain $position]
      set chain [lreplace $chain $position $position]
      lappend chain $moved
    }
    lappend chains [list $domain $chain]
  }
}

# PORTS
proc ports_by_index {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      regexp {\[(\d+)\]$} [$bterm getName] -> index
      lappend found [list $index $bterm]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}
set scan_ins [ports_by_index $scan_in_pattern]
set scan_outs [ports_by_index $scan_out_pattern]
if {[llength $scan_ins] != $chain_count || [llength $scan_outs] != $chain_count} {
  error "expected $chain_count scan inputs and outputs"
}

# STITCH
set report [open $flow_dir/scan_chains.txt w]
# Each scan flop has only QN, so every flop inverts the shifted bit.
puts $report "# chain clock_root flops inversions first_flop last_flop"
set index 0
foreach item $chains {
  lassign $item domain chain
  set in_port [lindex $scan_ins $index]
  set out_port [lindex $scan_outs $index]

  set in_net [$in_port getNet]
  if {[llength [$in_net getITerms]] > 0} {
    error "[$in_port getName] already drives logic"
  }
  set previous $in_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $previous
    }
  }

  # The scan output was tied low: its port buffer now takes the last QN.
  set out_net [$out_port getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  } else {
    set tie_net ""
    if {$driver ne ""} {
      set tie_net $out_net
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "[$out_port getName]_buffer"]
    [$buffer findITerm Y] connect $out_net
  }
  [$buffer findITerm A] connect $previous
  lassign [centre [lindex $chain end]] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  if {$tie_net ne "" && $tie_net ne "NULL"} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set first_name [[lindex $chain 0] getName]
  set last_name [[lindex $chain end] getName]
  puts $report "$index $domain [llength $chain] [llength $chain] $first_name $last_name"
  puts [format "chain %2d: %-12s %5d flops" $index $domain [llength $chain]]
  incr index
}
close $report

# SCAN ENABLE TREE
# Leaf buffers drive the enables in square bins; trunk buffers drive groups
# of leaves; the port drives the trunk.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
proc split_by_bin {iterms bin} {
  set bins [dict create]
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    dict lappend bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]" $iterm
  }
  return $bins
}
proc drive_bins {net bins master prefix} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inputs {}
  set index 0
  dict for {key iterms} $bins {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {round($sum_x / [llength $iterms] * $dbu)}] [expr {round($sum_y / [llength $iterms] * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}
# Buffers and inverter pairs that placement put on the enable are taken
# out first.
proc enable_sinks {net inverted} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set inverter [expr {[string match INV* $master] || [string match CKINV* $master]}]
    if {$inverter || [string match BUF* $master] || [string match HB* $master]} {
      set branch [[$inst findITerm Y] getNet]
      set sinks [concat $sinks [enable_sinks $branch [expr {$inverted ^ $inverter}]]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $branch
    } elseif {$inverted} {
      error "[$inst getName] takes the scan enable inverted"
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set loads [enable_sinks $scan_enable 0]
foreach iterm $loads {
  if {[$iterm getNet] ne $scan_enable} {
    $iterm connect $scan_enable
  }
}
set leaves [drive_bins $scan_enable [split_by_bin $loads $scan_enable_bin] $scan_enable_leaf_buffer scan_enable_leaf]
set trunks [drive_bins $scan_enable [split_by_bin $leaves [expr {$scan_enable_bin * $scan_enable_group}]] \
  $scan_enable_trunk_buffer scan_enable_trunk]
puts "scan enable: [llength $loads] pins, [llength $leaves] leaf and [llength $trunks] trunk buffers"

# LEGAL PLACEMENT
# The enable buffers sit at the centres of their pins and timing-driven
# placement added cells that overlap, so the stage ends legal.
detailed_placement
check_placement

global_connect
check_supplies
check_constraints

write_stage 7_scan_stitch
write_verilog $flow_dir/7_scan_stitch.v
