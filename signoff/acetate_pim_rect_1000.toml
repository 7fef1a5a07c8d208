# The rectangular die (release 3.1) in its 1.0 GHz bin: the same netlist,
# DEF and GDS as acetate_pim_rect.toml, signed off under the rectangle's
# locked limits for this bin and release 1.x's constraints, with the
# rectangle's design file at 1.0 ns.
include = "signoff/acetate_pim_rect_1000.limits.toml"
design = "rect/design_1000.json"

[files]
synth = "build/rect/synth/acetate_pim.v"
def = "build/rect/flow/final.def"
gds = "build/rect/flow/final.gds"

# FROZEN
# The abstract is release 3.0's. The start is this layout's own pin stage,
# which make signoff and CI hold to release 3.0's pin-stage DEF, but for
# its unplaced cells and nets, by a checksum (make rect-pins-gate).
[frozen]
start = "build/rect/flow/4_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "full"
sdc = ["constraints/rect/signoff/bin_1000/full.sdc"]

[[mode]]
name = "reduced"
sdc = ["constraints/rect/signoff/bin_1000/reduced.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rect/signoff/bin_1000/shift.sdc"]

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
max = 38.5
