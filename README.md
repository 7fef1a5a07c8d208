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

Routed layout of release 1.1 (ECO 1's layout; `make layout-picture FLOW_DIR=build/eco1/flow FLOW_STAGES=0`).

## Status

**Release 1.1** is commit 6e77610 (tag `v1.1`): release 1.0 with ECO 1, after which
`STATUS.clk_lo_active` reads 0 whenever `test_mode` is 1, where the core runs on `scan_clk`. ECO 1 is
one AND gate in front of the bit's `hclk` synchronizer, copied into release 1.0's routed database
with every other cell in place (`runs/eco1_status.rst`). Sign-off's frozen check against release
1.0's routed layout reads 1 cell added, 0 moved, 0 removed and 3 nets rerouted, with ports, clock
tree, placement, pins, pin order and outline unchanged. From a fresh clone of 6e77610 beside the
specification's locked limits, `make signoff` gives **SIGNOFF PASS** for both releases
(`acetate_pim`: 29 passed; `acetate_pim_eco1`: 30 passed, lock, frozen, goals and record included)
with our scripts passing on both layouts, `signoff run signoff/acetate_pim_eco1.toml --release`
gives **SIGNOFF PASS** (30 passed, nothing open), and `make views` and `make views-check` build
and read back the views of ECO 1's layout (`runs/release_1_1.rst`). CI (`.ci/run`, 16 steps) passed
in 7 min 23 s. Later commits change only documents, run records and the picture.

**Release 1.0** is commit eed0ad5 (tag `v1.0`). From a fresh clone of it beside the specification's
locked limits, `make signoff` and `signoff run signoff/acetate_pim.toml --release` both gave
**SIGNOFF PASS** (`runs/release_1_0.rst`). Its RTL and testbench are locked; ECO 1 changes them only
through the patches in `eco/`, which make applies to a copy under the build folder.

The block is resized to the 52% outline (die 191.16 x 190.62 um, 36,439 um2, notch 92.99 x 92.88
um in the northeast). The SRAM macros have typical-only views, so the figures that rest on them are
estimates. The table gives release 1.1's figures, from the whole sign-off run of ECO 1 at commit
5922093 and our scripts on the same layout; release 1.0's are in `runs/outline_52.rst` and differ
only where noted.

| Target | Limit | Measured (release 1.1) | Source |
| --- | --- | --- | --- |
| Setup at SS, full rate (1.0 GHz) | 0 ps or more | +111.0 ps | sign-off, `runs/eco1_status.rst` |
| Setup at SS, reduced rate (625 MHz) and shift | 0 ps or more | +347.1 ps | sign-off, `runs/eco1_status.rst` |
| Hold at FF and SS, every mode | 0 ps or more | +3.8 ps (worst, FF, shift; 3.9 in release 1.0) | sign-off, `runs/eco1_status.rst` |
| Core skew, both rate modes | 80 ps | 39.3 ps | `scripts/clock_tree_check.py`, same layout |
| Insertion delay from clk_hi / clk_lo, mux included | 350 ps | 304.3 / 303.0 ps | `scripts/clock_tree_check.py`, same layout |
| SLVT share of cells | 25 % | 1.22 % | `scripts/slvt_share.py`, same layout |
| Starting utilization over the L (cells, taps, macros) | 52 % | 52.0 % at the floorplan, 57.9 % routed | `scripts/utilization.py`, same layout |
| Die bounding box | 36,550 um2 | 36,439 um2 | sign-off goal, `runs/eco1_status.rst` |
| Static IR drop per rail | 3 % | 0.62 % (fed at the M7 pins) | sign-off (estimate: typical-only macro views) |
| Throughput | 3.0 core cycles per packet | 3.0 | testbench workload run |
| Switchover: shortest core clock pulse | 500 ps | 500 ps in both directions, 544 of 544 and 48 of 48 records, none lost or duplicated | switchover run of `make eco1-bench` (patched RTL, four states); release 1.0: `make switchover` |
| Translation address to digest-table hit | 7 cycles | 7 (RTL assertion, every bench run) | testbench |
| Placed cells | about 50,000 | 44,008 (44,007 in release 1.0; MAX_INNER_OFFSET 144) | sign-off; `runs/trial_synthesis.rst` |
| DRC, LVS, router violations | none | none | sign-off |
| Power at 1.0 GHz, workload | | 46.3 mW (41.8 mW macros, estimate) | sign-off |
| ECO 1: cells added, moved, removed; nets rerouted | at most 10; 0; 0; at most 3 | 1; 0; 0; 3 | sign-off frozen check and goals |

## RTL freeze and ECOs

The RTL is frozen at commit 7aef98d (MAX_INNER_OFFSET 144), and `rtl/` and `tb/acetate_pim_tb.sv`
are those of release 1.0, which the specification's lock holds. A change after the release is a
functional ECO: patches for `patch -p1` in `eco/`, applied by make to a copy under the build folder,
then synthesized and copied into the released routed database by a scripted stage (`eco1.mk`,
`flow/eco1.tcl`). ECO 1's patches and its record are `eco/eco1_rtl.patch`, `eco/eco1_tb.patch` and
`runs/eco1_status.rst`.

## Verification

The reference model (`model/`) writes the vector cases in `tests/cases/`; the testbench
(`tb/acetate_pim_tb.sv`, patched by `eco/eco1_tb.patch` for release 1.1) has eleven runs, listed in
`design.json` and `eco/design.json`, which take about 2.5 s together in two-state simulation. In the
whole sign-off run of ECO 1 the bench passes, coverage is 100 % of 698 lines and 255 branches, and
the mutants are caught 30 of 30 over all modules and 18 of 20 in control logic, as in release 1.0.
Our own checks: the four-state check after reset on the RTL and on the synthesized and routed
netlists (`tests/xprop/`), the scan shift through all sixteen chains of the routed netlist with the
functional clocks toggling and parked (`tests/scan/`), and the unit benches of the clock mux, the
host side, the front end and the back end (`tests/unit/`). For ECO 1 also: every bench run in four
states on the patched RTL (`make eco1-bench`), the `testmode` run in four states on the ECO's routed
netlist, the chain lengths compared with release 1.0's, six mutants of the mask, each caught
(`make eco1-mask-mutants`), and the patched bench's failure on release 1.0's RTL
(`make eco1-bench-unpatched`).

### Clock switchover test

`make switchover` runs the testbench's `+test=switchover` run in four-state simulation. It sends
the workload while `clk_sel` changes both ways every 45 `clk_hi` cycles or so, with reversals whose
second edge steps through the phases of the synchronizers and the token handshake, then gives 96
`rst_n` pulses inside switches and 48 configuration writes that meet a switch's pause. It traces
each core clock edge to the source clock that made it and measures, for each direction, the
shortest high and low pulse and the pause, and it counts the match records against the reference
model by value. It fails on a pulse under 500 ps, a pause over its limit, a wrong `STATUS.clk_lo_active`,
or any record lost, duplicated or unexpected. The last run (commit d4c4b19) printed:

```
switchover: traffic, hi->lo: 119 switches, shortest pulse 0.500 ns high, 0.500 ns low, pause 6.737 to 24.137 ns
switchover: traffic, lo->hi: 118 switches, shortest pulse 0.500 ns high, 0.500 ns low, pause 5.163 to 5.963 ns
switchover: traffic, match records: 544 expected, 544 received, 0 lost, 0 duplicated, 0 unexpected
switchover: resets in a switch, hi->lo: 126 switches, shortest pulse 0.500 ns high, 0.500 ns low, pause 6.737 to 12.537 ns
switchover: resets in a switch, lo->hi: 126 switches, shortest pulse 0.500 ns high, 0.500 ns low, pause 5.163 to 5.963 ns
switchover: configuration in a switch, match records: 48 expected, 48 received, 0 lost, 0 duplicated, 0 unexpected
```

`make bench BENCH_ARGS=+test=NAME` runs any other run the same way.

## Open items and weaknesses

- The SRAM macros have typical-only timing and power views and no GDS in the kit, so every figure
  that rests on them (SRAM paths, power, IR drop) is an estimate, and DRC and LVS treat them as
  black boxes. The hand-off GDS holds them as empty cells.
- IR drop is fed at the block's M7 pin shapes; the appliance's bump map is not known here.
- Placed cells are 44,007 against the specification's 50,000, the most that MAX_INNER_OFFSET
  allows (`runs/trial_synthesis.rst`).
- The ingress inputs hold at FF by 3.9 to 7 ps only, because their hold budget is 0 ps from the
  mean clock arrival (`runs/outline_52.rst`). The capture block's own clock-to-output delay is
  their real margin.
- Two control mutants survive: the snapshot crossing's acknowledge one core edge early, and an
  early `lo_take` in the clock mux. The testbench notes give why neither changes anything that the
  specification defines at a port or register: the first only ends a counter read up to one host
  cycle sooner, within the specified bound, and the second shows only with an `rst_n` pulse of four
  `clk_lo` cycles or fewer or with `clk_hi` stopped, which the specification does not allow.
- Release 1.0 only (closed by ECO 1 in release 1.1): its `testmode` run fails in four-state
  simulation (`make bench BENCH_ARGS=+test=testmode`), because `STATUS.clk_lo_active` reads X while
  `clk_lo` has not run since power-up. Release 1.1's `testmode` run passes in four states on the
  patched RTL and on the routed netlist.
- Release 1.0 only: its bench would pass a `STATUS.clk_lo_active` held at 1 in functional mode,
  since no run read the bit with `clk_sel` at 0. Release 1.1's bench checks the bit after every
  power-up and catches that mutant (`runs/eco1_status.rst`).
- Sign-off's equivalence checks, and our own, compare with `scan_en` and `test_mode` at 0, so ECO
  1's mask is shown in test mode by simulation only, not proved.
- ECO 1's repair rounds use a guard of 2 ps rather than the release's 5 ps, so that a 0.3 ps move
  of the port reference register adds no hold buffers (`runs/eco1_status.rst`).
- A clock-mux bench with synchronizers that resolve a cycle late showed that an `rst_n` pulse far
  shorter than the specified minimum during a switch can turn both gates on; the specification
  therefore requires every `rst_n` pulse to meet its minimum length.
- The hand-off timing models leave out the path-delay bounds from `clk_sel`, `rst_n` and `hresetn`
  to the synchronizers inside the block, so the top level must time those three ports flat
  (`runs/views.rst`).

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
| `eco/` | patches of ECO 1 (RTL and testbench) and the design file of the patched sources |
| `views.mk`, `integration.mk`, `eco1.mk` | make rules of the hand-off views, of the integration notes' figures and of ECO 1, included by the `Makefile` |

## Hand-off views

`make views` writes the views of release 1.1, from ECO 1's final layout, into `build/views/` once
`make eco1` (or `make signoff`) has built it, and runs no stage of the flow itself; with
`VIEWS_SOURCE=build/flow` it writes release 1.0's:

| File | Contents |
| --- | --- |
| `acetate_pim.gds`, `acetate_pim.sram.txt` | merged GDS; the note says that the eight SRAMs are empty cells that the top level must replace with the memories' layout |
| `acetate_pim.lef` | abstract of the L: bounding box as SIZE, every pin on its edge and layer, VDD and VSS on their M7 straps, obstructions up to M7 cut to the L so that the notch is open |
| `acetate_pim_{full,reduced,shift}_{SS,FF}.lib` | timing model of each mode at each corner, with the forwarded clocks `s_axis_aclk` and `m_axis_aclk`; derates are included |
| `acetate_pim.v`, `acetate_pim_{SS,FF}.spef` | routed netlist with scan, parasitics of each corner |
| `acetate_pim_{full,reduced,shift}.sdc` | constraints of each mode for the top level, assembled from `constraints/` with their reasons |

`make views-check` reads them back in fresh sessions: LEF against GDS (outline, notch, pins), ports
against the netlist, and each model's port slack against the flat block's, within 2 ps optimistic and
10 ps pessimistic. `make views-check-bad` shows it failing on a moved pin and a shortened arc. The
integration notes (`doc/integration.rst`) give the outline, pins, supply, forwarded-clock latencies,
port timing, resets, clock switching and scan for the top level. Nothing under `build/views/` is
committed.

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
| `make signoff` | both releases from a clean checkout: release 1.0 to GDS, its whole sign-off run and our scripts, then ECO 1, its whole sign-off run and our scripts on its layout |
| `make layout eco` | release 1.0's routed layout in `build/flow/` |
| `make eco1` | release 1.1: release 1.0's layout, then ECO 1 on it in `build/eco1/flow/` |
| `make eco1-scripts`, `make eco1-report` | our scripts and the timing reports on ECO 1's layout |
| `make views` | hand-off views of release 1.1 in `build/views/`: GDS, abstract LEF, timing models of each mode at SS and FF, netlist, SPEF, top-level SDC of each mode (`runs/views.rst`) |
| `make views-check` | reads the views back against each other and the flat block |
| `make hold-report`, `make forwarded-clocks`, `make integration-tables` | the hold paths, forwarded-clock latencies and generated tables of the integration notes |

Build outputs go to `build/`, which may be a link to a cache folder.
