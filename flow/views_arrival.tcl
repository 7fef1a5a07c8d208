source flow/common.tcl

# The port budgets of the mode count from the register nearest each
# clock's mean arrival. With both corners and their parasitics loaded, that
# is the register nearest the mean at both, which the top-level constraints
# then name.
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
read_stage final {slow fast}
source $platform_dir/setRC.tcl
read_spef -corner slow $views_dir/acetate_pim_SS.spef
read_spef -corner fast $views_dir/acetate_pim_FF.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

set output [open $views_dir/$mode.arrival w]
foreach clock {clk_hi clk_lo hclk scan_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    puts $output "$clock -"
  } else {
    puts $output "$clock [get_full_name [lindex $words $at+1]]"
  }
}
close $output
