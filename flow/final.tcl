source flow/common.tcl
settings finish

read_stage 12_fill {slow fast}
read_timing_with_tree
write_final $physical_cells

# EXTRACTED TIMING
foreach corner {slow fast} {
  puts [format "%s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] [total_negative_slack -max -scene $corner]]
}
