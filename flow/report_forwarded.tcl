source flow/common.tcl
settings cts

# One mode at one corner a session. With both corners in one session the
# timer mixes them in a generated clock's latency, so each corner is read
# alone, with its own parasitics read before the constraints.
set mode $::env(FORWARDED_MODE)
set corner $::env(FORWARDED_CORNER)
set spef $::env(FORWARDED_SPEF)
read_stage final $corner
source $platform_dir/setRC.tcl
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FORWARDED_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set forwarded_ports {s_axis_aclk m_axis_aclk}
set corner_names {slow SS fast FF}

# ARRIVALS
# Early and late arrival of one edge of a clock at a pin, from the timer's
# own report, whose lines read "(clk ^) r early:late f early:late".
proc clock_arrival {pin clock clock_edge pin_edge} {
  with_output_to_variable text {report_arrival $pin}
  set marker [expr {$clock_edge eq "rise" ? "^" : "v"}]
  set transition [expr {$pin_edge eq "rise" ? "r" : "f"}]
  foreach line [split $text "\n"] {
    if {[string first "($clock $marker)" $line] != 0} {
      continue
    }
    if {[regexp "\\) .*\\m$transition (\\S+):(\\S+)" $line -> early late] && $early ne "---" && $late ne "---"} {
      return [list $early $late]
    }
  }
  error "no [expr {$clock_edge eq "rise" ? "rising" : "falling"}] arrival of $clock at [get_full_name $pin]"
}

# CORE CLOCK OF THE MODE
# The source clock that the mode's case analysis lets through the core join
set core_join [lindex $tree_roots 1]
set source_clock ""
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![catch {clock_arrival [get_pins $core_join/Y] $name rise rise}]} {
    set source_clock $name
    break
  }
}
if {$source_clock eq ""} {
  error "no clock reaches $core_join/Y in mode $mode"
}

# FORWARDED PORTS
# A generated clock on the port counts its latency from the source clock's
# port. The falling edge arrives half a period later, which is taken off.
set rows {}
foreach port $forwarded_ports {
  if {[llength [get_clocks -quiet $port]] == 0} {
    error "no generated clock on the port $port in mode $mode"
  }
  set pin [get_ports $port]
  set period [get_property [get_clocks $port] period]
  lassign [clock_arrival $pin $port rise rise] early late
  lappend rows [list port $port rise $early $late]
  lassign [clock_arrival $pin $port fall fall] early late
  set half [expr {$period / 2.0}]
  lappend rows [list port $port fall [expr {$early - $half}] [expr {$late - $half}]]
}

# CORE REGISTERS
# Flops whose clock comes from the core join through the tree's buffers and
# the clock gates. The host domain and the mux's own leg flops have other
# roots, and the SRAMs are left out.
set early_arrivals {}
set late_arrivals {}
set falling 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [clock_root $iterm] ne $core_join} {
    continue
  }
  # Every core flop takes the rising edge. A falling-edge one would be
  # measured on the wrong edge, so it stops the report.
  if {[regexp {^(DFFL|SDFL|DHL|DLL)} [$master getName]]} {
    incr falling
    puts "falling-edge register on the core clock: [$inst getName]"
    continue
  }
  lassign [clock_arrival [get_pins [$inst getName]/CLK] $source_clock rise rise] early late
  lappend early_arrivals $early
  lappend late_arrivals $late
}
if {$falling > 0} {
  error "$falling falling-edge registers on the core clock"
}
set count [llength $late_arrivals]
if {$count == 0} {
  error "no register is clocked from $core_join"
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set early_mean [mean $early_arrivals]
set late_mean [mean $late_arrivals]
lappend rows [list registers mean rise $early_mean $late_mean]
lappend rows [list registers min rise [tcl::mathfunc::min {*}$early_arrivals] [tcl::mathfunc::min {*}$late_arrivals]]
lappend rows [list registers max rise [tcl::mathfunc::max {*}$early_arrivals] [tcl::mathfunc::max {*}$late_arrivals]]

# PORT AGAINST THE MEAN
foreach row $rows {
  lassign $row kind name edge early late
  if {$kind eq "port"} {
    lappend rows [list difference $name $edge [expr {$early - $early_mean}] [expr {$late - $late_mean}]]
  }
}

# TABLE
set output [open $::env(FORWARDED_TABLE) w]
puts $output "mode $mode"
puts $output "corner [dict get $corner_names $corner]"
puts $output "clock $source_clock"
puts $output "period_ps [format %.1f [get_property [get_clocks $source_clock] period]]"
puts $output "parasitics [file tail $spef]"
puts $output "registers $count"
puts $output ""
puts $output [format "%-10s %-12s %-5s %9s %9s" kind point edge early_ps late_ps]
foreach row $rows {
  lassign $row kind name edge early late
  puts $output [format "%-10s %-12s %-5s %9.1f %9.1f" $kind $name $edge $early $late]
}
close $output
puts [format "%s %s: %d core registers on %s, mean late arrival %.1f ps" $mode $corner $count $source_clock $late_mean]
