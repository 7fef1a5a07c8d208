# HOST AND CORE CROSSINGS
# Configuration, table commands and counter snapshots cross by four-phase
# handshakes. Requests and acknowledges pass two-flop synchronizers, and the
# data words are held stable while the request is up, so each word is read
# only two or more destination edges after it settled. Every path is bounded
# by one core period, ignoring clock latency, which keeps the data well ahead
# of its synchronized request. Hold is not checked across the boundary.
set host_to_core_syncs [get_pins {u_cfg_crossing.u_request_sync.stage*/D u_cmd_crossing.u_request_sync.stage*/D u_snap_crossing.u_request_sync.stage*/D}]
set core_to_host_syncs [get_pins {u_cfg_crossing.u_return_sync.stage*/D u_cmd_crossing.u_return_sync.stage*/D u_snap_crossing.u_return_sync.stage*/D u_ready_sync.stage*/D}]
set host_held_words [get_cells {u_cfg_crossing.*request_data* u_cmd_crossing.*request_data*}]
set core_held_words [get_cells {u_cmd_crossing.*.response* u_core.snapshot*}]

# requests into the core synchronizers
set_max_delay -ignore_clock_latency $core_period -from [get_clocks $host_clock] -to $host_to_core_syncs
# the host and core clocks are asynchronous
set_false_path -hold -from [get_clocks $host_clock] -to $host_to_core_syncs

# busy, acknowledge and core_ready into the host synchronizers
set_max_delay -ignore_clock_latency $core_period -from [get_clocks $core_clock] -to $core_to_host_syncs
# the core and host clocks are asynchronous
set_false_path -hold -from [get_clocks $core_clock] -to $core_to_host_syncs

# configuration and command words, held while the request is up
set_max_delay -ignore_clock_latency $core_period -from $host_held_words -to [get_clocks $core_clock]
# the words do not change within two core edges of being read
set_false_path -hold -from $host_held_words -to [get_clocks $core_clock]

# command response and counter snapshot, held while the acknowledge is up
set_max_delay -ignore_clock_latency $core_period -from $core_held_words -to [get_clocks $host_clock]
# the words do not change within two host edges of being read
set_false_path -hold -from $core_held_words -to [get_clocks $host_clock]
