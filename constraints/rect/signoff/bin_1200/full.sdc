set bin_dir [file dirname [file normalize [info script]]]
set grade_dir [file join [file dirname [file dirname [file dirname $bin_dir]]] fast]

source $grade_dir/full.sdc
source $bin_dir/async_inputs.sdc
