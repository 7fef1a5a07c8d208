source flow/common.tcl
settings finish

# ECO 2 ON RELEASE 2.1: FINAL FILES
# The spliced DEF is read back and written with its netlist and extracted
# parasitics, as the flow's final stage writes them.
read_libraries {slow fast}
read_def $flow_dir/15_eco2_splice.def
read_timing_with_tree
write_final $physical_cells

# EXTRACTED TIMING
foreach corner {slow fast} {
  puts [format "%s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] [total_negative_slack -max -scene $corner]]
}
