foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    set option($key) $value
}
foreach key {out offset sdc gating files} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
set out $option(out)
file mkdir $out
set platform /opt/orfs/flow/platforms/asap7
if {[info exists env(FLOW_HOME)]} { set platform $env(FLOW_HOME)/platforms/asap7 }

# LIBRARIES
# RVT comes first: it sets the units (ps, fF). Clock gates are RVT, registers
# the flavour that flops= names, and LVT and SLVT serve the logic.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeram_256x64.lef]

# CELL CHOICE
# Scan flops are swapped in after the floorplan, from plain QN flops only.
# DFFHQx4 and DFFLQx4 have a Q output that no scan flop offers. No register
# may have an asynchronous set or clear, and none may use a latch. Registers
# take one flavour, flops= (R unless given; the 1.2 GHz grade takes L), and
# clock gates RVT.
set flop_vt R
if {[info exists option(flops)]} { set flop_vt $option(flops) }
if {$flop_vt ni {R L SL}} { error "synth.tcl: flops= must be R, L or SL, got '$flop_vt'" }
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
foreach vt {R L SL} {
    if {$vt ne $flop_vt} { set_dont_use [list *DFF*_ASAP7_75t_$vt] }
}
set_dont_use {ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}
set_dont_use {ICG*DC_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Every register of the RTL stays under its own name and polarity, so that the
# sign-off comparison against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$option(gating)} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16
}

# SOURCES
set handle [open $option(files)]
set sources [split [string trim [read $handle]] "\n"]
close $handle
read_rtl -top acetate_pim -parameter MAX_INNER_OFFSET=$option(offset) -ignore_assertions $sources
set_thread_count 4
link_design acetate_pim

# Clock gates and the clock mux cells are instantiated by hand and must pass
# to layout as written, including gates whose enable is constant.
set hand_placed [get_cells -quiet {*.u_icg u_clock_mux.u_join u_hclk_mux.u_join}]
if {[llength $hand_placed] < 3} { error "synth.tcl: the clock gates and clock joins were not found" }
set_dont_touch $hand_placed

# CONSTRAINTS
set constraints_dir [file dirname [file normalize $option(sdc)]]
read_sdc -read_dir /opt/signoff $option(sdc)

# BUILD
file delete -force $out/stages
synthesize -stages $out/stages

# RESULTS
write_netlist $out/acetate_pim.v
file mkdir $out/sdc
foreach sdc [glob [file join $constraints_dir *.sdc]] { file copy -force $sdc $out/sdc/ }

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_check_types > $out/drv.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

# SIZE AND FLAVOURS
set total 0
set buffers 0
set flops 0
set gates 0
set macros 0
set area 0.0
array set flavour {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} { incr macros; continue }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { incr buffers }
    if {[string match DFF* $name]} { incr flops }
    if {[string match ICG* $name]} { incr gates }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} { incr flavour($suffix) }
}
set handle [open $out/summary.txt w]
puts $handle [format "%-24s %s" max_inner_offset $option(offset)]
puts $handle [format "%-24s %d" cells $total]
puts $handle [format "%-24s %d" cells_without_buffers [expr {$total - $buffers}]]
puts $handle [format "%-24s %d" buffers_and_inverters $buffers]
puts $handle [format "%-24s %d" flops $flops]
puts $handle [format "%-24s %d" clock_gates $gates]
puts $handle [format "%-24s %d" macros $macros]
puts $handle [format "%-24s %.1f" area_um2 $area]
foreach suffix {R L SL} {
    puts $handle [format "%-24s %d" cells_$suffix $flavour($suffix)]
}
puts $handle [format "%-24s %.1f" slvt_pct [expr {100.0 * $flavour(SL) / max(1, $total - $macros)}]]
puts $handle [format "%-24s %.1f" worst_slack_ps [worst_slack -max]]
puts $handle [format "%-24s %.1f" total_negative_slack_ps [total_negative_slack -max]]
close $handle
