# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
# The SRAM macros have a typical view only, so they take 10% where the
# standard cells take 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeram_256x128 fakeram_256x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}
