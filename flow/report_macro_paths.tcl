source flow/common.tcl

# One mode at one corner a session. At the tree stage the parasitics are
# estimated from the placement; on the final layout they are extracted.
set mode $::env(MACRO_PATHS_MODE)
set corner $::env(MACRO_PATHS_CORNER)
set stage $::env(MACRO_PATHS_STAGE)
read_stage $stage $corner
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(MACRO_PATHS_SDC)
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  read_spef $flow_dir/final.spef
} else {
  estimate_parasitics -placement
}

# WORST PATHS FROM AND TO EACH MACRO
# For each macro: its clock pin's late arrival, and the worst setup and
# hold slack of the paths from its read data and into its inputs, in ps.
set bin $::env(MACRO_PATHS_BIN)
set output [open $flow_dir/macro_paths.$bin.$stage.$mode.$corner w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock_pin [get_pins $name/clk]
  set text [with_output_to_variable arrival {report_arrival $clock_pin}]
  set late ---
  regexp {\^\) r \S+:(\S+)} $arrival -> late
  set fields [list $name clk $late]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_name $pin] ne "clk"} {
      lappend inputs $pin
    }
  }
  foreach {label option pins} [list from -from [get_pins $name/rd_out*] to -to $inputs] {
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths $option $pins -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      if {$path_end eq ""} {
        lappend fields $label $delay ---
      } else {
        lappend fields $label $delay [format %.1f [sta::time_sta_ui [$path_end slack]]]
      }
    }
  }
  puts $output [join $fields " "]
  puts "$mode $corner [join $fields " "]"
}
close $output
