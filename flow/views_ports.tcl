# PORT TIMING
# Worst setup and hold slack of every data port against each clock, in ps,
# one line per port, check, clock and kind of path. The flat block and its
# timing model write the same table.
proc write_port_timing {file_name} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set output [open $file_name w]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set worst [dict create]
      foreach path_end [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set kind [expr {[$path_end is_path_delay] ? "path_delay" : "check"}]
        set key "[get_name [$path_end target_clk]] $kind"
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
          dict set worst $key $slack
        }
      }
      dict for {key slack} $worst {
        puts $output [format "%s %s %s %.2f" $name $check $key $slack]
      }
    }
  }
  close $output
}

# FORWARDED CLOCKS
# The stream neighbours run on the forwarded clocks, so each stream port is
# also timed against its interface's clock, from that clock's edge at the
# port with no budget. Lines carry the kind "forwarded".
set forwarded_interfaces {s_axis s_axis_aclk m_axis m_axis_aclk}

proc stream_ports {prefix direction} {
  set ports {}
  foreach port [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}] {
    if {[string match ${prefix}_t* [get_full_name $port]]} {
      lappend ports $port
    }
  }
  return $ports
}

proc add_forwarded_delays {} {
  foreach {prefix clock} $::forwarded_interfaces {
    set_input_delay -add_delay 0 -clock $clock [stream_ports $prefix input]
    set_output_delay -add_delay 0 -clock $clock [stream_ports $prefix output]
  }
}

proc write_forwarded_timing {file_name} {
  set output [open $file_name w]
  foreach {prefix clock} $::forwarded_interfaces {
    foreach {check delay} {setup max hold min} {
      foreach port [stream_ports $prefix input] {
        set worst ""
        foreach path_end [find_timing_paths -from [get_clocks $clock] -through $port -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1] {
          set slack [sta::time_sta_ui [$path_end slack]]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set target [get_name [$path_end target_clk]]
          }
        }
        if {$worst ne ""} {
          puts $output [format "%s %s %s forwarded %.2f" [get_full_name $port] $check $target $worst]
        }
      }
      foreach port [stream_ports $prefix output] {
        foreach path_end [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          if {[get_name [$path_end target_clk]] eq $clock} {
            puts $output [format "%s %s %s forwarded %.2f" [get_full_name $port] $check $clock \
              [sta::time_sta_ui [$path_end slack]]]
          }
        }
      }
    }
  }
  close $output
}
