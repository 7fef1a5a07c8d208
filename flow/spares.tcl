source flow/common.tcl
settings spares

# SPARE CELLS
# Created after global placement and scan stitching, where the plan puts
# them (scripts/spare_plan.py): whole sites of free rows, clear of macros,
# halos and fixed cells. Each cluster's gate inputs and flop data, scan-in
# and scan-enable pins take the net of its own tie-low cell; outputs stay
# open. Gates and ties are dont_touch from here on; the flops only once the
# clock tree stands (flow/cts.tcl), since the tree builder must move their
# clock pins to its leaves. Every spare is fixed, so that no later
# legalization moves it, and the functional cells are legalized around them.
read_stage 7_scan_stitch
read_timing
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $flow_dir/spare_plan.tcl

# CLOCK DOMAINS
# Each functional register with its place and the root of its clock: a
# spare flop takes the ungated root net of the clock that most of the
# registers nearest its cluster have.
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend registers [list $x $y [clock_root $clock]]
}
if {[llength $registers] == 0} {
  error "spares: no registers to take a clock from"
}

proc root_net {root} {
  set block [ord::get_db_block]
  set inst [$block findInst $root]
  if {$inst ne "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
    error "spares: clock root $root drives nothing"
  }
  set bterm [$block findBTerm $root]
  if {$bterm eq "NULL"} {
    error "spares: no clock root $root"
  }
  return [$bterm getNet]
}

proc domain_of {x y} {
  set nearest [lrange [lsort -integer -index 0 [lmap register $::registers {
    lassign $register rx ry root
    list [expr {abs($rx - $x) + abs($ry - $y)}] $root
  }]] 0 [expr {$::spare_domain_registers - 1}]]
  set votes [dict create]
  foreach entry $nearest {
    dict incr votes [lindex $entry 1]
  }
  set best ""
  set best_count 0
  foreach root [lsort [dict keys $votes]] {
    if {[dict get $votes $root] > $best_count} {
      set best $root
      set best_count [dict get $votes $root]
    }
  }
  return $best
}

# CREATION
set counts [dict create]
set domains [dict create]
foreach cluster $spare_clusters {
  lassign $cluster name kind region cells
  set prefix ${spare_prefix}${name}
  set tie_net [odb::dbNet_create $block ${prefix}_lo]
  set flops {}
  set gates {}
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    lassign $cell label type master_name x y orientation
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$label]
    if {$inst eq "NULL"} {
      error "spares: cannot create ${prefix}_$label"
    }
    $inst setOrient [string map {N R0 FS MX} $orientation]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus FIRM
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict incr counts $type
    if {[$master isSequential]} {
      lappend flops $inst
    } else {
      lappend gates $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && !([$master isSequential] && [[$iterm getMTerm] getName] eq "CLK")} {
        $iterm connect $tie_net
      } elseif {$label eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  set count [llength $cells]
  set root [domain_of [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  dict incr domains $root [llength $flops]
  set clock_net [root_net $root]
  foreach flop $flops {
    [$flop findITerm CLK] connect $clock_net
  }
  # Connected first: a dont_touch net or instance takes no new connection.
  $tie_net setDoNotTouch 1
  foreach gate $gates {
    $gate setDoNotTouch 1
  }
}
puts "spares: [llength $spare_clusters] clusters"
dict for {type count} $counts {
  puts "spares: $count $type"
}
dict for {root count} $domains {
  puts "spares: $count flops clocked from $root"
}

# LEGAL PLACEMENT
global_connect
detailed_placement
check_placement

# CHECKS
check_supplies
check_constraints

write_stage 7_spares
write_verilog $flow_dir/7_spares.v
