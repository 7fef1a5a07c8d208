source flow/common.tcl

# PATHS THROUGH THE ECO
# One corner a session, on a final layout with its extracted parasitics:
# the worst path through each moved pin and, once the ECO is in, through
# each output of its cells, with the slack of each on one line.
set mode $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
read_stage final $corner
source $platform_dir/setRC.tcl
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO2_MAP)

set pins {}
foreach move $eco2_moves {
  lassign $move inst pin
  lappend pins [string map {[ \\[ ] \\]} $inst]/$pin
}
set block [ord::get_db_block]
foreach cell $eco2_cells {
  lassign $cell name function spare
  set inst [$block findInst $spare]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $spare/[[$iterm getMTerm] getName]
    }
  }
}

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set output [open $flow_dir/eco2_paths.$mode.$corner w]
foreach pin $pins {
  set found [get_pins -quiet $pin]
  if {$found eq ""} {
    puts $output "$mode $corner $delay $pin not-in-layout"
    continue
  }
  set path_end [lindex [find_timing_paths -path_delay $delay -through $found -group_path_count 1 \
    -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    error "$pin: no $delay path"
  }
  puts $output [format "%s %s %s %s %.1f %s" $mode $corner $delay $pin \
    [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
  report_checks -path_delay $delay -through $found -format full -digits 1
}
close $output
