# AHB-LITE
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set host_outside [at_mean_arrival $host_clock]

set_input_delay {*}$host_outside -max 2000 $ahb_inputs
set_input_delay {*}$host_outside -min 0 $ahb_inputs
set_output_delay {*}$host_outside -max 2000 $ahb_outputs
set_output_delay {*}$host_outside -min 0 $ahb_outputs
