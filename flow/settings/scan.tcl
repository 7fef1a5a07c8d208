# SCAN FLOPS
# Functional flop and its scan twin, which keeps D, CLK and QN.
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en

# Registers kept off the chains, by instance name: the clock mux's flops
# make the clock, and the reset synchronizers' flops release the resets.
set scan_exclude {u_clock_mux.* u_core_reset_sync.* u_host_reset_sync.*}

# CHAINS
set chain_count 16
set chain_max_length 1000
set scan_in_pattern {scan_in\[*\]}
set scan_out_pattern {scan_out\[*\]}
# Horizontal strips of the serpentine order in which each domain's flops
# are cut into chains.
set chain_strip_height 10.0
set scan_out_buffer BUFx2_ASAP7_75t_R

# SCAN ENABLE TREE
set scan_enable_bin 12.0
set scan_enable_group 4
set scan_enable_leaf_buffer BUFx4f_ASAP7_75t_R
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_R
