# ECO-READY BASE: SPARE CELLS
# Every spare instance and net begins with this, so that the flow, the
# checks and a later ECO find them by name.
set spare_prefix spare_
