# 1.2 GHZ GRADE: CELL USE
# Read after the first grade's common settings. Registers are LVT, from
# synthesis on: at SS an LVT scan flop's clock-to-output is about a fifth
# shorter than an RVT one's, which every stage spends. Repair may also take
# SLVT logic, within the 25 % share that the specification allows, and may
# resize a scan flop within its own flavour. Scan flops stay LVT, so that
# the clock pins of one tree see one flavour: RVT and SLVT flops are left
# out, as are falling-edge ones, which the design does not use.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDFL* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*}
