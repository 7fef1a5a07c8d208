# FILL
# Filler cells close every gap in the rows, which the kit's well and
# implant rules need. Each threshold voltage has its own implant, so a gap
# takes fillers of its neighbours' flavour.
set filler_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# HAND-OFF NETLIST
# Cells without logic, left out of the final netlist
set physical_cells {FILLER* TAPCELL*}
