# RESETS
# rst_n and hresetn are asynchronous pins. Each enters a synchronizer in its
# own domain that asserts and releases the internal reset synchronously.
set core_reset_sync [get_pins u_core_reset_sync.stage*/D]
set host_reset_sync [get_pins u_host_reset_sync.stage*/D]

# rst_n into the core reset synchronizer, bounded by one core period
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to $core_reset_sync
# no hold relation to an asynchronous pin
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync

# hresetn into the host reset synchronizer, bounded by one host period
set_max_delay -ignore_clock_latency $host_period -from [get_ports hresetn] -to $host_reset_sync
# no hold relation to an asynchronous pin
set_false_path -hold -from [get_ports hresetn] -to $host_reset_sync
