source flow/common.tcl

# One mode at one corner, on the final layout with its extracted parasitics
set mode $::env(ASYNC_MODE)
set corner $::env(ASYNC_CORNER)
read_stage final $corner
source $platform_dir/setRC.tcl
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(ASYNC_SDC)
set_propagated_clock [all_clocks]

# SYNCHRONIZERS OF THE ASYNCHRONOUS INPUTS
set synchronizers {
  clk_sel hi_leg u_clock_mux.u_hi_input_sync.stage*/D
  clk_sel lo_leg u_clock_mux.u_lo_input_sync.stage*/D
  rst_n hi_leg u_clock_mux.u_hi_input_sync.stage*/D
  rst_n lo_leg u_clock_mux.u_lo_input_sync.stage*/D
  rst_n core u_core_reset_sync.stage*/D
  hresetn host u_host_reset_sync.stage*/D
}

proc worst_path {port pattern} {
  set path_end [lindex [find_timing_paths -from [get_ports $port] -to [get_pins $pattern] -path_delay max \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq "" || ![$path_end is_path_delay]} {
    error "$port to $pattern: no bounded path"
  }
  return $path_end
}

proc ps {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

# ARRIVALS WITH THE CONSTRAINTS' INPUT DELAYS
set timed {}
foreach {port name pattern} $synchronizers {
  set path_end [worst_path $port $pattern]
  dict set timed $port $name [list [$path_end target_clk_time] [$path_end data_arrival_time] [$path_end margin] \
    [$path_end slack]]
  set clock [$path_end startpoint_clock]
  dict set clocks $port [expr {$clock eq "NULL" ? "" : [get_name $clock]}]
}
foreach port [dict keys $clocks] {
  report_checks -from [get_ports $port] -path_delay max -format full -digits 1
}

# ARRIVALS FROM THE PIN
# The same paths again with each delay at 0 on the same clock; the
# difference is the input delay that the constraints give the port.
dict for {port clock} $clocks {
  if {$clock ne ""} {
    set_input_delay -clock $clock -max 0 [get_ports $port]
  }
}

# Mode, corner, port, synchronizer, then in ps the bound, the input delay,
# the block's path from the pin, the setup time and the slack
set output [open $::env(ASYNC_OUTPUT) w]
foreach {port name pattern} $synchronizers {
  lassign [dict get $timed $port $name] bound arrival setup slack
  set block [[worst_path $port $pattern] data_arrival_time]
  puts $output [join [list $mode $corner $port $name [ps $bound] [ps [expr {$arrival - $block}]] [ps $block] \
    [ps $setup] [ps $slack]]]
}
close $output
