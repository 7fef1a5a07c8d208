source flow/common.tcl
settings floorplan
settings macros

read_stage 1_floorplan
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CORE OUTLINE
# The database keeps the die as an L but the core as its bounding box, so
# the core's L is the die's, set in by the core margin.
set xs {}
set ys {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend xs [expr {double($x) / $dbu}]
  lappend ys [expr {double($y) / $dbu}]
}
if {$outline eq "rectangle"} {
  # No notch: its corner is the core's northeast corner.
  lassign [lsort -real -unique $xs] x0 x1
  lassign [lsort -real -unique $ys] y0 y1
  set xn $x1
  set yn $y1
} else {
  lassign [lsort -real -unique $xs] x0 xn x1
  lassign [lsort -real -unique $ys] y0 yn y1
}
set x0 [expr {$x0 + $core_margin}]
set y0 [expr {$y0 + $core_margin}]
set xn [expr {$xn - $core_margin}]
set yn [expr {$yn - $core_margin}]
set x1 [expr {$x1 - $core_margin}]
set y1 [expr {$y1 - $core_margin}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

set row_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$row_site getWidth]) / $dbu}]

# TRANSLATION PAIRS
set translation [macros_of $translation_macro]
if {[llength $translation] != 4} {
  error "expected four $translation_macro macros, found [llength $translation]"
}
set width [expr {double([[[$block findInst [lindex $translation 0]] getMaster] getWidth]) / $dbu}]
set height [expr {double([[[$block findInst [lindex $translation 0]] getMaster] getHeight]) / $dbu}]
set y [snap_down [expr {$y1 - $height}] $macro_y_grid]
set x $x0
foreach name $translation orientation {MY R0 MY R0} gap {0 1 0 1} {
  if {$gap} {
    set x [expr {$x + $translation_channel}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set x [expr {$x + $width}]
}

# DIGEST PAIRS
set digest [macros_of $digest_macro]
if {[llength $digest] != 4} {
  error "expected four $digest_macro macros, found [llength $digest]"
}
set width [expr {double([[[$block findInst [lindex $digest 0]] getMaster] getWidth]) / $dbu}]
set height [expr {double([[[$block findInst [lindex $digest 0]] getMaster] getHeight]) / $dbu}]
if {$digest_plan eq "north_east"} {
  # Flush with the north and east core edges, the west pair's pinless side
  # facing the last translation macro's across digest_translation_gap; the
  # channel takes the width between the pairs. The macros' M4 supply bars
  # run to their edges at other heights than the translation macros', so
  # the two must not abut.
  set x_west [expr {ceil(($x + $digest_translation_gap) / $site_width - 1e-9) * $site_width}]
  set x_east [snap_down [expr {$x1 - $width}] $site_width]
  set channel [expr {$x_east - $x_west - $width}]
  if {$channel < $digest_min_channel - 1e-6} {
    error [format "digest channel %.3f um is narrower than %.1f um" $channel $digest_min_channel]
  }
  puts [format "digest channel %.3f um" $channel]
  set y_top [snap_down [expr {$y1 - $height}] $macro_y_grid]
} else {
  set x_west [snap_down [expr {$xn + $digest_corner_gap_x}] $site_width]
  set x_east [snap_down [expr {$x_west + $width + $digest_channel}] $site_width]
  set y_top [snap_down [expr {$yn - $digest_corner_gap_y - $height}] $macro_y_grid]
}
set y_bottom [snap_down [expr {$y_top - $height - $digest_stack_gap}] $macro_y_grid]
foreach name $digest x [list $x_west $x_east $x_west $x_east] y [list $y_top $y_top $y_bottom $y_bottom] \
    orientation {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# MACRO CHECKS
# Every macro must be fixed, in a legal orientation, on the grid and inside
# the L, and must overlap no other macro.
set macros [concat $translation $digest]
set boxes {}
foreach name $macros {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set orientation [$inst getOrient]
  if {[lsearch $macro_orientations $orientation] < 0} {
    error "$name is placed in orientation $orientation"
  }
  set box [$inst getBBox]
  set lx [expr {double([$box xMin]) / $dbu}]
  set ly [expr {double([$box yMin]) / $dbu}]
  set ux [expr {double([$box xMax]) / $dbu}]
  set uy [expr {double([$box yMax]) / $dbu}]
  if {$lx < $x0 - 1e-6 || $ly < $y0 - 1e-6 || $ux > $x1 + 1e-6 || $uy > $y1 + 1e-6} {
    error "$name lies outside the core"
  }
  if {$ux > $xn + 1e-6 && $uy > $yn + 1e-6} {
    error "$name reaches into the notch"
  }
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$lx < $ox1 - 1e-6 && $ox0 < $ux - 1e-6 && $ly < $oy1 - 1e-6 && $oy0 < $uy - 1e-6} {
      error "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $lx $ly $ux $uy]
  puts [format "%-40s %-3s %8.3f %8.3f %8.3f %8.3f" $name $orientation $lx $ly $ux $uy]
}

# PIN-SIDE HALOS
# The pins of an R0 macro are on its west edge, those of an MY macro on
# its east edge.
foreach box $boxes {
  lassign $box name lx ly ux uy
  set inst [$block findInst $name]
  if {[$inst getOrient] eq "R0"} {
    set halo [list [expr {$lx - $macro_pin_halo}] $ly $lx $uy]
  } else {
    set halo [list $ux $ly [expr {$ux + $macro_pin_halo}] $uy]
  }
  create_blockage -region $halo -inst $name -soft
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

write_stage 2_macros
