source flow/common.tcl
settings scan

read_stage 4_pins
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# SWAP
# The twin has more pins than the flop, so each flop is made again under
# its own name and its nets are joined to the twin.
set swapped 0
set kept {}
set orphans {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  regexp {^([^_]+)_(.*)$} $master_name -> base suffix
  if {[string match SDF* $base] || [string match ICG* $base]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept "$name $master_name"
    continue
  }
  if {![dict exists $scan_twins $base]} {
    lappend orphans "$name $master_name"
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $base]_$suffix]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan flops: $swapped swapped, [llength $kept] kept off the chains"
set report [open $flow_dir/scan_excluded.txt w]
foreach line [lsort $kept] {
  puts $report $line
}
close $report
if {[llength $orphans] > 0} {
  foreach line [lrange $orphans 0 19] {
    puts "no scan twin and not excluded: $line"
  }
  error "[llength $orphans] registers can neither become scan flops nor stay off the chains"
}
check_supplies

write_stage 5_scan_swap
