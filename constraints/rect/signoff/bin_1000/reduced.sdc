set bin_dir [file dirname [file normalize [info script]]]
set constraints_dir [file dirname [file dirname [file dirname $bin_dir]]]

source $constraints_dir/reduced.sdc
source $bin_dir/async_inputs.sdc
