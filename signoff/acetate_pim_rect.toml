# The rectangular die (release 3.0) in its 1.2 GHz bin: release 2.3's
# function, patched sources and netlist on a rectangle of the L's height,
# with the match output on the east edge. The layout is the one that make
# rect-layout writes. The 1.0 GHz bin (acetate_pim_rect_1000.toml) signs
# off the same files.
include = "signoff/acetate_pim_rect.limits.toml"
design = "power/design.json"

[files]
synth = "build/power/synth/acetate_pim.v"
def = "build/rect/flow/final.def"
gds = "build/rect/flow/final.gds"

# FROZEN
# A new outline against release 2.3's final DEF, on which only the ingress
# pins keep their shapes and order. The south edge's ports are listed by
# name so that no pattern can take in an ingress pin (s_axis_*).
[frozen]
start = "build/power/flow/final.def"
keep = ["ports", "pins", "pin_order"]
except = [
  "m_axis_*",
  "haddr*", "hrdata*", "hready", "hreadyout", "hresp", "hsel", "hsize*", "htrans*", "hwdata*", "hwrite",
  "hclk", "hresetn", "clk_hi", "clk_lo", "clk_sel", "rst_n", "test_mode", "scan_*",
]
reason = "the rectangle moves the match output (m_axis_*) to its east edge and re-centres the south edge (the AHB-Lite port, clocks, resets, test_mode and scan) on its registers, while the ingress pins (s_axis_*), which the capture block abuts, must keep release 2.3's shapes and order, which are release 1.1's"

# MODES
[[mode]]
name = "full"
sdc = ["constraints/fast/full.sdc"]

[[mode]]
name = "reduced"
sdc = ["constraints/fast/reduced.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# TESTER AND SCAN BUDGETS
# In shift the tester drives and strobes the functional pins like the scan
# pins, at 30% of the scan_clk period. In the functional modes the stitched
# chains still reach the scan pins, which are timed against the clock of
# their chain's domain.
[[timing.port]]
name = ["s_axis_*", "m_axis_*", "h*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["scan_*"]
modes = ["full", "reduced"]
input_pct = [0, 30]
output_pct = [0, 30]

# MACROS
# The kit's models OR each write into the old word, so simulation uses our
# own models with a plain overwrite and the same read timing.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "the slave takes aligned 32-bit words only, and a sequential transfer is handled as a non-sequential one"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# CLOCK MUX CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
reason = "asynchronous select pin, sampled by two falling-edge flops in each leg of the clock mux"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous core reset pin, synchronized by two falling-edge flops in each mux leg and by three core flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.lo_give*", "u_clock_mux.lo_take*"]
reason = "token handshake of the clk_lo leg, read by the clk_hi leg through two falling-edge flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.hi_give*", "u_clock_mux.hi_take*"]
reason = "token handshake of the clk_hi leg, read by the clk_lo leg through two falling-edge flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.lo_enable*"]
reason = "clk_lo leg status for the STATUS register, two host flops"

# HOST CROSSINGS
[[crossing]]
scheme = "reset"
from = ["hresetn"]
reason = "asynchronous host reset pin, two host flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.core_ready*"]
reason = "core ready status for the STATUS register and the configuration transfer, two host flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_crossing.request$*", "u_cmd_crossing.request$*", "u_snap_crossing.request$*"]
reason = "handshake request, two core flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_crossing.busy*", "u_cfg_crossing.ack*", "u_cmd_crossing.busy*", "u_cmd_crossing.ack*", "u_snap_crossing.busy*", "u_snap_crossing.ack*"]
reason = "handshake busy and acknowledge, two host flops"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_crossing.*request_data*", "u_cmd_crossing.*request_data*"]
reason = "configuration and command words, held in host registers from the request until the acknowledge and loaded in the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_crossing.*.response*", "u_core.snapshot*"]
reason = "command response and counter snapshot, held in core registers until the next request and read by the host only after the synchronized acknowledge"

# POWER
[power]
mode = "full"

# GOALS
[[goal]]                       # release 2.3's power goal, in the workload
figure = "power_mw"
max = 46.0
