# The low-power die (release 2.3) in its 1.2 GHz bin: release 2.2's
# function on a new die of release 2.1's floorplan, with each SRAM macro
# clocked through a clock gate of its own. The sources are release 2.2's
# with the gating patch (make power-src), the netlist is their synthesis at
# the grade's settings, and the layout is the one that make power-layout
# writes. The 1.0 GHz bin (acetate_pim_power_1000.toml) signs off the same
# files.
include = "signoff/acetate_pim_fast.limits.toml"
design = "power/design.json"

[files]
synth = "build/power/synth/acetate_pim.v"
def = "build/power/flow/final.def"
gds = "build/power/flow/final.gds"

# FROZEN
# A new die in place of release 2.2's: the base layers change, and the top
# level keeps the abstract that it holds for both bins.
[frozen]
start = "build/eco2/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new die in place of release 2.2, whose abstract the top level holds for both bins: no port, pin shape, pin order or outline may differ from release 2.2's"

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
