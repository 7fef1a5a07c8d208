# Flow constraints with one exception on a port that does not exist
source constraints/flow.sdc
set_false_path -from [get_ports no_such_port]
