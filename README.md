# Acetate-PIM

Acetate-PIM is a tunnel-aware packet identity matcher, one block of an overlay monitoring appliance
ASIC. It pairs each packet seen at one tap with the same packet seen at another tap after
encapsulation or NAT: it finds the innermost IP header (VLAN, MPLS, VXLAN, GENEVE, GRE), builds a
canonical key, takes a CRC-32C digest of the fields that survive encapsulation, restores the pre-NAT
address and port from a 1,024-entry translation table, and looks both digests up in two tables of
recent packets. A hit from another tap leaves the block as a 128-bit match record on AXI4-Stream.
The block takes one packet every three core cycles and is implemented in ASAP7 from SystemVerilog to
a routed GDS, with eight SRAM macros in an L-shaped outline.

![Routed layout](doc/layout.png)

## Status

The whole sign-off run gives **SIGNOFF PASS** on the routed GDS built from commit baa561a
(`runs/signoff_pass.rst`), and `make signoff` from a clean checkout of commit 7d83cfd gives
SIGNOFF PASS with our own scripts passing (`runs/make_signoff.rst`). The
SRAM macros have typical-only views, so the figures that rest on them are estimates. The figures
below come from those runs; the layout is byte for byte the same in each. The RTL is frozen (see
below).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup at SS, full rate (1.0 GHz) | 0 ps or more | +57.5 ps | sign-off, `runs/signoff_pass.rst` |
| Setup at SS, reduced rate (625 MHz) | 0 ps or more | +313.5 ps | sign-off, `runs/signoff_pass.rst` |
| Hold at FF and SS, every mode | 0 ps or more | +2.7 ps (worst, FF) | sign-off, `runs/signoff_pass.rst` |
| Core skew, both rate modes | 80 ps | 36.3 ps | `scripts/clock_tree_check.py`, same layout |
| Insertion delay from clk_hi / clk_lo, mux included | 350 ps | 307.2 / 303.1 ps | `scripts/clock_tree_check.py`, same layout |
| SLVT share of cells | 25 % | 1.26 % | `scripts/slvt_share.py`, same layout |
| Starting utilization over the L | 52 % | 51.3 % at the floorplan, 57.5 % routed | `scripts/utilization.py`, same layout |
| Static IR drop per rail | 3 % | 0.54 % (fed at the M7 pins) | sign-off, `runs/signoff_pass.rst` (estimate: typical-only macro views) |
| Throughput | 3.0 core cycles per packet | 3.0 | testbench workload run |
| Switchover: shortest core clock pulse | 500 ps | 500 ps, no packet lost or duplicated | testbench switchover run |
| Translation address to digest-table hit | 7 cycles | 7 (RTL assertion, every bench run) | testbench |
| Placed cells | about 50,000 | 43,087 (MAX_INNER_OFFSET 144) | sign-off, `runs/signoff_pass.rst`; `runs/trial_synthesis.rst` |
| DRC, LVS, router violations | none | none | sign-off, `runs/signoff_pass.rst` |
| Power at 1.0 GHz, workload | | 46.4 mW (41.8 mW macros, estimate) | sign-off, `runs/signoff_pass.rst` |

## RTL freeze

The RTL is frozen at commit 7aef98d (MAX_INNER_OFFSET 144). From here on, every RTL change needs a
reason from a report, a review or a failing test, recorded in its commit and in `runs/`.

## Verification

The reference model (`model/`) writes the vector cases in `tests/cases/`; the testbench
(`tb/acetate_pim_tb.sv`) has eleven runs, listed in `design.json`, which take about 2 s together in
two-state simulation. In the sign-off command's function checks (commit abf2b78) the bench passes,
coverage is 100 % of 698 lines and 255 branches, and the mutants are caught 30 of 30 over all
modules and 18 of 20 in control logic. Our own checks: the four-state check after reset on the RTL
and on the synthesized and routed netlists (`tests/xprop/`), the scan shift through all sixteen
chains of the routed netlist with the functional clocks toggling and parked (`tests/scan/`), and the
unit benches of the clock mux, the host side, the front end and the back end (`tests/unit/`).

## Open items

- The SRAM macros have typical-only timing and power views and no GDS in the kit, so every figure
  that rests on them (SRAM paths, power, IR drop) is an estimate, and DRC and LVS treat them as
  black boxes.
- IR drop is fed at the block's M7 pin shapes; the appliance's bump map is not known here.
- Placed cells are 43,087 against the plan's 50,000, the most that MAX_INNER_OFFSET allows
  (`runs/trial_synthesis.rst`).
- The forwarded-clock latencies of the integration notes come from this layout and move with it.
- A clock-mux bench with synchronizers that resolve a cycle late showed that an `rst_n` pulse far
  shorter than the specified minimum during a switch can turn both gates on; the specification
  therefore requires every `rst_n` pulse to meet its minimum length.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `acetate_pim` is the top |
| `models/` | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `tests/` | vector cases, unit benches, the four-state check and the scan shift check |
| `constraints/` | SDC for the modes `full`, `reduced` and `shift`, and for the layout flow |
| `flow/` | one Tcl script per layout stage, settings by stage |
| `scripts/` | the team's checks: floorplan and scan targets, utilization over the L, skew and insertion, SLVT share, pictures |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `tools/` | everything that names a tool of the flow; `tools/README.rst` gives versions and which tool runs each step |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building

The flow needs the tools named in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts
as signed off.

| Command | Result |
| --- | --- |
| `make ci` | the CI checks (this is the test command that `.ci/run` calls) |
| `make synth` | netlist in `build/synth/` |
| `make place` | placed, scan-stitched design in `build/flow/` |
| `make layout` | routed design and GDS in `build/flow/` |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off run and our own scripts |

Build outputs go to `build/`, which may be a link to a cache folder.
