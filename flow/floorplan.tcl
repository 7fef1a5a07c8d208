source flow/common.tcl
settings floorplan

read_libraries
read_verilog $::env(NETLIST)
link_design $top

# DIE AND CORE
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_sites * $site_width}]
set y1 [expr {$y0 + $core_rows * $row_height}]
set m $core_margin
if {$outline eq "rectangle"} {
  # A rectangle of core_rows by core_sites, with the same margin.
  set xn $x1
  set yn $y1
  set core_polygon [list $x0 $y0 $x1 $y1]
  set die_polygon [list 0 0 [expr {$x1 + $m}] [expr {$y1 + $m}]]
} else {
  set xn [expr {$x1 - $notch_sites * $site_width}]
  set yn [expr {$y1 - $notch_rows * $row_height}]
  set core_polygon [list $x0 $y0  $x1 $y0  $x1 $yn  $xn $yn  $xn $y1  $x0 $y1]

  set die_polygon [list 0 0 \
    [expr {$x1 + $m}] 0 \
    [expr {$x1 + $m}] [expr {$yn + $m}] \
    [expr {$xn + $m}] [expr {$yn + $m}] \
    [expr {$xn + $m}] [expr {$y1 + $m}] \
    0 [expr {$y1 + $m}]]
}

initialize_floorplan -site $site -die_area $die_polygon -core_area $core_polygon
source $platform_dir/openRoad/make_tracks.tcl
read_timing
check_constraints

if {$outline eq "rectangle"} {
  puts [format "core rectangle: %.3f x %.3f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
} else {
  puts [format "core L: %.3f x %.3f um, notch %.3f x %.3f um" \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {$x1 - $xn}] [expr {$y1 - $yn}]]
}

write_stage 1_floorplan
