source flow/common.tcl
settings cts

# One mode a session, at the slow corner, with the clocks propagated
set mode $::env(REPORT_MODE)
set stage $::env(REPORT_STAGE)
read_stage $stage
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted from detailed routes, else estimated from the global routes or
# the placement.
set block [ord::get_db_block]
set wires 0
set guides 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wires
  }
  if {[llength [$net getGuides]] > 0} {
    incr guides
  }
}
if {$wires > 0} {
  set parasitics extracted
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} elseif {$guides > 0} {
  set parasitics global_route
  estimate_parasitics -global_routing
} else {
  set parasitics placement
  estimate_parasitics -placement
}

# CORE CLOCK OF THE MODE
# The source clock that the mode's case analysis lets through the core join
set core_join [lindex $tree_roots 1]
set join_inst [$block findInst $core_join]
set source_clock ""
foreach clock [all_clocks] {
  set name [get_name $clock]
  set text [with_output_to_variable arrival {report_arrival [get_pins $core_join/Y]}]
  if {[regexp "\\($name \\^\\) r (\\S+):(\\S+)" $arrival -> early late] && $early ne "---"} {
    set source_clock $name
    break
  }
}
if {$source_clock eq ""} {
  error "no clock reaches $core_join/Y in mode $mode"
}

# Rise arrival at a pin, early and late, of the mode's core clock
proc rise_arrival {pin} {
  set text [with_output_to_variable arrival {report_arrival $pin}]
  if {![regexp "\\($::source_clock \\^\\) r (\\S+):(\\S+)" $arrival -> early late] || $early eq "---"} {
    error "no rising arrival of $::source_clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

set output [open $flow_dir/$stage.$mode.clock w]
puts $output "mode $mode"
puts $output "clock $source_clock"
puts $output "parasitics $parasitics"

# MUX POINTS
# The leg's gate clock pin ends the port driver and trunk, the join's
# output ends the mux.
set gate ""
foreach iterm [$join_inst getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
      set candidate [get_pins [[$other getInst] getName]/CLK]
      if {![catch {rise_arrival $candidate}]} {
        set gate $candidate
      }
    }
  }
}
if {$gate eq ""} {
  error "no leg gate of $core_join passes $source_clock"
}
puts $output "point gate [get_full_name $gate] [join [rise_arrival $gate]]"
puts $output "point join $core_join/Y [join [rise_arrival [get_pins $core_join/Y]]]"

# SINKS
# Registers and macros whose clock comes from the core join, through the
# tree's buffers and the clock gates.
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin_name clk
    set kind macro
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set pin_name CLK
    set kind register
  } else {
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [clock_root $iterm] ne $core_join} {
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin_name"]
  puts $output "$kind [get_full_name $pin] [join [rise_arrival $pin]]"
  incr registers
}
close $output
puts "$mode: $registers core sinks on $source_clock"
