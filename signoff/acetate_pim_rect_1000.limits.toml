# Rectangular die, 1.0 GHz bin: the first grade's clocks on a rectangle of the L's height
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.8 }

[[timing.clock]]
name = ["clk_hi"]
modes = ["full", "reduced", "shift"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_lo"]
modes = ["full", "reduced", "shift"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.048]

[[timing.clock]]
name = ["hclk"]
modes = ["full", "reduced", "shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["s_axis_*"]
modes = ["full", "reduced"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["m_axis_*"]
modes = ["full", "reduced"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["h*"]
modes = ["full", "reduced"]
input_ns = [0, 2.0]
output_ns = [0, 2.0]

[[timing.port]]                # tester budget for scan shift
name = ["scan_*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]                       # one packet per three core cycles, from the workload run
figure = "bench_core_cycles_per_packet"
max = 3.0

[[goal]]                       # rectangle of 188.46 um core height at 52% starting utilization (content up to 13,900 um2)
figure = "die_area_um2"
max = 27450
