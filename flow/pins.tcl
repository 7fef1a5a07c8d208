source flow/common.tcl
settings pins

read_stage 3_pdn
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# PIN LIST
# Where the settings give a pin list, each port takes exactly the layer,
# shape and status that the list gives it, and the placement below does
# not run: a layout that must show another release's abstract reads that
# release's pins. The stage ends there. Where the settings also give
# pin_list_ports, only the ports that match one of its patterns take the
# list's pins, and the placement below places the others.
set listed_ports {}
if {[info exists pin_list]} {
  foreach entry $pin_list {
    lassign $entry name layer_name x0 y0 x1 y1 status
    if {[info exists pin_list_ports]} {
      set wanted 0
      foreach pattern $pin_list_ports {
        if {[string match $pattern $name]} {
          set wanted 1
        }
      }
      if {!$wanted} {
        continue
      }
      lappend listed_ports $name
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin list: no port $name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "pin list: no layer $layer_name for $name"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    # The database calls a fixed pin FIRM; the DEF writes it FIXED.
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
  }
  if {[info exists pin_list_ports]} {
    puts "pin list: [llength $listed_ports] pins placed"
  } else {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$bterm getFirstPinPlacementStatus] ni {FIRM PLACED FIXED}} {
        error "port [$bterm getName] is not in the pin list"
      }
    }
    puts "pin list: [llength $pin_list] pins placed"
    write_stage 4_pins
    exit
  }
}

# DIE OUTLINE
set xs {}
set ys {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend xs [expr {double($x) / $dbu}]
  lappend ys [expr {double($y) / $dbu}]
}
if {[llength [lsort -real -unique $xs]] == 2} {
  # A rectangle: no notch.
  lassign [lsort -real -unique $xs] die_x0 die_x1
  lassign [lsort -real -unique $ys] die_y0 die_y1
  set die_xn $die_x1
  set die_yn $die_y1
} else {
  lassign [lsort -real -unique $xs] die_x0 die_xn die_x1
  lassign [lsort -real -unique $ys] die_y0 die_yn die_y1
}

# PORT QUERIES
proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

proc ports_of {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  return [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $names]
}

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set names [concat $names [ports_of $pattern]]
  }
  return $names
}

# FREE TRACKS
# Tracks of a layer across an edge, less those that a supply strap of the
# same layer runs along.
proc free_tracks {layer_name axis} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis eq "y"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set keepout [expr {round($::pin_strap_spacing * [[ord::get_db_tech] getDbUnitsPerMicron]) + [$layer getWidth] / 2}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$axis eq "y"} {
          lappend straps [expr {[$box yMin] - $keepout}] [expr {[$box yMax] + $keepout}]
        } else {
          lappend straps [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    set blocked 0
    foreach {low high} $straps {
      if {$track >= $low && $track <= $high} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free [expr {double($track) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    }
  }
  return [lsort -real -unique $free]
}

foreach layer [concat $vertical_edge_layers $horizontal_edge_layers] {
  set axis [expr {[lsearch $vertical_edge_layers $layer] >= 0 ? "y" : "x"}]
  set tracks($layer) [free_tracks $layer $axis]
  set pitch($layer) [expr {double([[$tech findLayer $layer] getPitch]) / $dbu}]
}

# EDGE PLACEMENT
# Spreads ports in order over a span of an edge, alternating layers. Each
# pin takes the first free track at or after its even share of the span,
# keeping the order and a few tracks from the last pin on its layer.
# side is west, east, south or north: the side of the die that the edge
# bounds, which sets where the pin lies.
proc place_edge {ports side coordinate low high layers {step 0}} {
  global tracks pitch pin_length pin_min_tracks
  set count [llength $ports]
  if {$step == 0} {
    set step [expr {($high - $low) / $count}]
  }
  set previous -1e9
  foreach layer $layers {
    set last($layer) -1e9
  }
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set target [expr {$low + ($index + 0.5) * $step}]
    set floor [expr {max($target - 0.5 * $step, $previous + 1e-6, $last($layer) + $pin_min_tracks * $pitch($layer) - 1e-6)}]
    set position ""
    foreach track $tracks($layer) {
      if {$track >= $floor} {
        set position $track
        break
      }
    }
    if {$position eq "" || $position > $high} {
      error "no room for $port on the $side edge between $low and $high"
    }
    set half [expr {$pin_length / 2.0}]
    switch $side {
      west  { set location [list [expr {$coordinate + $half}] $position] }
      east  { set location [list [expr {$coordinate - $half}] $position] }
      south { set location [list $position [expr {$coordinate + $half}]] }
      north { set location [list $position [expr {$coordinate - $half}]] }
    }
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    if {$side eq "west" || $side eq "east"} {
      set size [list $pin_length $width]
    } else {
      set size [list $width $pin_length]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    set last($layer) $position
    set previous $position
    incr index
  }
  return $previous
}

# INGRESS
# Placed here unless the pin list placed them.
set ingress [ports_in_order {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast s_axis_tready s_axis_aclk}]
set unlisted {}
foreach port $ingress {
  if {[lsearch -exact $listed_ports $port] < 0} {
    lappend unlisted $port
  }
}
if {[llength $unlisted] == [llength $ingress]} {
  lassign $west_span low high
  place_edge $ingress west $die_x0 [expr {$die_y0 + $low}] [expr {$die_y0 + $high}] $vertical_edge_layers
} elseif {[llength $unlisted] > 0} {
  error "pin list: [llength $unlisted] ingress ports are not in it, such as [lindex $unlisted 0]"
}

# MATCH OUTPUT
if {$match_edge eq "east"} {
  # Every match-output pin on the east edge, control first and then the
  # data bits from the lowest, northward from east_span_low.
  set match [concat [ports_in_order {m_axis_tvalid m_axis_tlast m_axis_tready m_axis_aclk}] [ports_of m_axis_tdata*]]
  set y_start [expr {$die_y0 + $east_span_low}]
  place_edge $match east $die_x1 $y_start \
    [expr {$y_start + [llength $match] * $east_pin_pitch * $span_factor}] $vertical_edge_layers $east_pin_pitch
} else {
  # The low data bits run east along the notch's south edge, the rest north
  # along its west edge, control first. The west edge gets the shorter span
  # because the translation macros come down close to it.
  set match_low {}
  set match_high {}
  foreach port [ports_of m_axis_tdata*] {
    if {[bit_index $port] < $notch_south_bits} {
      lappend match_low $port
    } else {
      lappend match_high $port
    }
  }
  set match_high [concat [ports_in_order {m_axis_tvalid m_axis_tlast m_axis_tready m_axis_aclk}] $match_high]
  set x_start [expr {$die_xn + $notch_corner_gap}]
  place_edge $match_low north [expr {$die_yn - $notch_setback}] $x_start \
    [expr {$x_start + [llength $match_low] * $notch_pin_pitch * $span_factor}] $horizontal_edge_layers $notch_pin_pitch
  set y_start [expr {$die_yn + $notch_corner_gap}]
  place_edge $match_high east [expr {$die_xn - $notch_setback}] $y_start \
    [expr {$y_start + [llength $match_high] * $notch_pin_pitch * $span_factor}] $vertical_edge_layers $notch_pin_pitch
}

# CENTRE OF REGISTERS
# A trial placement, undone below, gives where the core registers gather.
global_placement -skip_io -density $trial_density
set roots [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    continue
  }
  set root [clock_root $clock]
  dict lappend roots $root [lindex [$inst getLocation] 0]
}
set core_root ""
set core_size 0
dict for {root xs_of_root} $roots {
  if {[llength $xs_of_root] > $core_size} {
    set core_root $root
    set core_size [llength $xs_of_root]
  }
}
set sum_x 0.0
foreach x [dict get $roots $core_root] {
  set sum_x [expr {$sum_x + double($x) / $dbu}]
}
set centre_x [expr {$sum_x / $core_size}]
puts [format "core registers: %d on %s, centre at x = %.1f um" $core_size $core_root $centre_x]

# A layout that keeps an earlier layout's pins takes its centre from the
# settings.
if {[info exists south_centre_x]} {
  set centre_x $south_centre_x
  puts [format "south edge centred at x = %.3f um, from the settings" $centre_x]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# SOUTH EDGE
# Clocks, mux select and reset under the centre of registers, scan to the
# west of them and the host bus to the east.
set clocks [ports_in_order {test_mode scan_clk clk_lo clk_sel rst_n clk_hi hclk}]
set scan [ports_of scan_en]
foreach scan_in_port [ports_of scan_in*] scan_out_port [ports_of scan_out*] {
  lappend scan $scan_in_port $scan_out_port
}
set host [ports_in_order {hresetn hsel htrans* hwrite hsize* hready haddr* hwdata* hreadyout hresp hrdata*}]

set pitch_room [expr {$south_pin_pitch * $span_factor}]
set clocks_low [expr {$centre_x - 0.5 * [llength $clocks] * $pitch_room}]
set scan_low [expr {$clocks_low - $south_group_gap - [llength $scan] * $pitch_room}]
set scan_low [expr {max($scan_low, $die_x0 + $corner_avoidance)}]
set scan_high [expr {$scan_low + [llength $scan] * $pitch_room}]
set clocks_low [expr {$scan_high + $south_group_gap}]
set clocks_high [expr {$clocks_low + [llength $clocks] * $pitch_room}]
set host_low [expr {$clocks_high + $south_group_gap}]
set host_high [expr {$host_low + [llength $host] * $pitch_room}]
if {$host_high > $die_x1 - $corner_avoidance} {
  error "south edge pins run past the corner"
}
place_edge $scan south $die_y0 $scan_low $scan_high $horizontal_edge_layers $south_pin_pitch
place_edge $clocks south $die_y0 $clocks_low $clocks_high $horizontal_edge_layers $south_pin_pitch
place_edge $host south $die_y0 $host_low $host_high $horizontal_edge_layers $south_pin_pitch

# PIN CHECK
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "FIRM" && [$bterm getFirstPinPlacementStatus] ne "PLACED"} {
    error "port [$bterm getName] has no pin"
  }
}

write_stage 4_pins
