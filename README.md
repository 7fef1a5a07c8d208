# Acetate-PIM

Acetate-PIM is a tunnel-aware packet identity matcher, one block of an overlay monitoring appliance
ASIC. It pairs each packet seen at one tap with the same packet seen at another tap after
encapsulation or NAT. It finds the innermost IP header, takes a CRC-32C digest of the fields that
survive encapsulation, restores the pre-NAT address and port from a 1,024-entry translation table,
and looks both digests up in two tables of recent packets. A hit from another tap leaves the block
as a 128-bit match record on AXI4-Stream.

The block is one flat level in ASAP7, from SystemVerilog to a routed GDS, with eight SRAM macros.
Releases 1.0 to 2.3 have an L-shaped outline, and release 3.0 is a rectangle of the L's height. It
is built in two speed bins, 1.0 GHz and 1.2 GHz `clk_hi`, and has three modes: `full` on `clk_hi`,
`reduced` on `clk_lo` and `shift` for scan. It takes one packet every three core cycles. The
function is defined in the Acetate-PIM specification (`doc/specification.rst`), the ports and
registers in the interface document (`doc/interface.rst`) and the top level's requirements in the
integration notes (`doc/integration.rst`).

![Routed layout of release 3.0](doc/layout_rect.png)

Routed layout of release 3.0, the rectangular die (its first routed layout, run 4 of
`runs/rect_die.rst`).

## Targets and results

| Target (limit) | Release 1.1 | Release 2.3 at 1.2 GHz | Release 2.3 at 1.0 GHz | Release 3.0 at 1.2 GHz | Release 3.0 at 1.0 GHz |
| --- | --- | --- | --- | --- | --- |
| Setup at SS, full rate (0 ps or more) | +111.0 ps | +68.0 ps | +166.3 ps | +47.1 ps | +125.5 ps |
| Setup at SS, reduced rate and shift (0 ps or more) | +347.1 ps | +271.8 ps | +350.2 ps | +272.2 ps | +350.6 ps |
| Hold at FF and SS, every mode (0 ps or more) | +3.8 ps (FF, shift) | +4.9 ps (FF, a macro data input) | +4.9 ps (FF, a macro data input) | +5.7 ps (FF, shift, an ingress input) | +5.7 ps (FF, shift, an ingress input) |
| Core skew, both rate modes (80 ps) | 39.3 ps | 37.9 ps | 37.9 ps | 25.2 ps | 25.2 ps |
| Insertion from clk_hi / clk_lo, mux included (350 ps) | 304.3 / 303.0 ps | 316.0 / 313.8 ps | 316.0 / 313.8 ps | 323.3 / 321.3 ps | 323.3 / 321.3 ps |
| Macro clock pins at SS, full rate (350 ps and no later than the registers' mean) | | 237 to 283 ps (mean 295.0) | as at 1.2 GHz | 218 to 293 ps (mean 308.7) | as at 1.2 GHz |
| SLVT share of cells (25 %) | 1.22 % | 3.75 % of functional cells | 3.75 % of functional cells | 7.06 % of functional cells | 7.06 % of functional cells |
| Utilization over the outline (52 % at the start) | 52.0 % start, 57.9 % routed | 51.9 % start, 59.4 % routed | 51.9 % start, 59.4 % routed | 52.2 % start, 59.9 % routed | 52.2 % start, 59.9 % routed |
| Die area (release 3.0: 27,450 um2; the L's bounding box: 36,550 um2) | 36,439 um2 | 36,439 um2 | 36,439 um2 | 27,442 um2 | 27,442 um2 |
| Static IR drop per rail (3 %) | 0.62 % | 0.66 % | 0.55 % | 0.42 % | 0.35 % |
| Throughput (3.0 core cycles per packet) | 3.0 (333 Mpps) | 3.0 (400 Mpps) | 3.0 (333 Mpps) | 3.0 (400 Mpps) | 3.0 (333 Mpps) |
| Switchover: shortest core clock pulse (500 ps at 1.0 GHz, 416.7 ps at 1.2 GHz) | 500 ps both ways | release 2.0's runs (clock mux unchanged) | release 2.0's runs (clock mux unchanged) | release 2.0's runs (clock mux unchanged) | release 2.0's runs (clock mux unchanged) |
| Forwarded clocks minus register mean, SS (no limit) | -26.2 / -16.1 ps | +2.1 / -9.8 ps | +2.1 / -9.8 ps | -67.4 / -40.9 ps | -67.4 / -40.9 ps |
| Translation address to digest-table hit (7 cycles) | 7 | 7 | 7 | 7 | 7 |
| Placed cells (about 50,000) | 44,008 | 47,642, of which 1,512 free spares | 47,642, of which 1,512 free spares | 47,626, of which 1,242 free spares | 47,626, of which 1,242 free spares |
| Spare cell reach (15 um) | none | 14.61 to 14.88 um | as at 1.2 GHz | 14.61 to 14.88 um | as at 1.2 GHz |
| Pins against release 1.1's (no limit) | | 0 changes | 0 changes | ingress 0 changes, match output and south edge moved | as at 1.2 GHz |
| DRC, LVS, router violations (none) | none | none | none | none | none |
| Total power in the workload, mode `full` | 46.3 mW (41.8 mW macros) | 32.1 mW (25.7 mW macros, 1.6 mW of it clock pins) | 26.9 mW (21.6 mW macros) | 31.7 mW (25.7 mW macros) | 26.6 mW (21.6 mW macros) |
| Power goal, sign-off's `power_mw` (46.0 mW at 1.2 GHz, 38.5 mW at 1.0 GHz) | none | goal line passes (32.08 mW) | goal line passes (26.93 mW) | goal line passes | goal line passes |
| Mutants, all / control (85 % / 70 %) | 30 of 30 / 18 of 20 | 30 of 30 / 18 of 20 | 30 of 30 / 18 of 20 | 30 of 30 / 18 of 20 | 30 of 30 / 18 of 20 |

Release 1.1's figures come from the whole sign-off run of ECO 1 at commit 5922093
(`runs/eco1_status.rst`). Release 2.3's come from the whole sign-off runs of `acetate_pim_power`
and `acetate_pim_power_1000` with `--release` in a fresh clone of 52d50cf (`runs/release_2_3.rst`)
and our scripts on that layout (`runs/power_die.rst`). Release 3.0's come from the whole sign-off
runs of `acetate_pim_rect` and `acetate_pim_rect_1000` with `--release` in release 3.0's
fresh-clone `make signoff` at commit 960df22 (`runs/release_3_0.rst`), on the same final DEF
(2dd3c215...) as the working tree's runs with `--record` and with the same figures, and our
scripts on that layout (`runs/rect_die.rst`). The forwarded clocks of both
dies were measured on their final layouts in the same working tree, and the starting utilization
of every release by our utilization script on its floorplan database. The SRAM macros have
typical-only views, so power, IR drop and the SRAM paths are estimates. The release history gives
the source of each row and the figures of releases 2.0 to 2.2.

## Releases

**Release 1.0** (commit eed0ad5, tag `v1.0`) is the first layout at 1.0 GHz, signed off as
`acetate_pim`. Its RTL and testbench are frozen and held by the specification's lock, and every
later functional change is a patch in `eco/`.

**Release 1.1** (commit 6e77610, tag `v1.1`) is release 1.0 with ECO 1. `STATUS.clk_lo_active`
reads 0 whenever `test_mode` is 1, from one AND gate copied into release 1.0's routed database.
It is signed off as `acetate_pim_eco1`.

**Release 2.0** (commit 3a10f1f, tag `v2.0`) is the 1.2 GHz grade of release 1.1's function, on a
layout of its own with the same floorplan, macros and pin order, signed off as `acetate_pim_fast`.

**Release 2.1** (commit 79081c7, tag `v2.1`) is the ECO-ready base. One die for both bins holds 84
clusters of spare cells (1,512 cells) and release 1.1's pins. It is signed off as
`acetate_pim_spare` at 1.2 GHz and `acetate_pim_spare_1000` at 1.0 GHz.

**Release 2.2** (commit e9bb9a0, tag `v2.2`) is release 2.1's die with the metal-only ECO 2. The
block keeps packets off the translation table while the host clears it, and `ID` reads
0x5049_4D02. Eight spare cells are connected on M2 to M5. It is signed off as `acetate_pim_eco2`
and `acetate_pim_eco2_1000`. From a fresh clone of e9bb9a0, `make signoff` gave SIGNOFF PASS for
all seven configurations, and both bins' release runs passed with nothing open
(`runs/release_2_2.rst`).

**Release 2.3** (release runs at 52d50cf, records and tag `v2.3` on the commit that adds the 1.0 GHz record) is a low-power die with release 2.2's function on
release 2.1's floorplan, pins and spare plan. Each SRAM macro is clocked through a clock gate
enabled by its `ce`, so its clock pin no longer toggles on the edges without an access. Power in
the workload falls from 56.5 to 32.1 mW at 1.2 GHz and from 47.3 to 26.9 mW at 1.0 GHz, against
goals of 46.0 and 38.5 mW. It is signed off as `acetate_pim_power` and `acetate_pim_power_1000`.
From a fresh clone of 52d50cf, `make signoff` built every release and gave SIGNOFF
PASS for the seven earlier configurations; the two new ones, refused there (`--release` with
`--record`), then gave SIGNOFF PASS in the same clone with `--record` (29 passed each) and with
`--release` (30 passed each, nothing open) (`runs/release_2_3.rst`).

**Release 3.0** (commit 968a43f, tag `v3.0`; release runs at 960df22) is the derivative for the next appliance
die. Its outline differs from the L on purpose: in that die the flow-export blocks stand in a
column of their own, so a notch would be empty area. The block is release 2.3's function and netlist
on a rectangle of 143.964 x 190.62 um with the L's height and west edge, the macros in one band
along the north edge and the match output on the east edge. The ingress pins are release 1.1's.
It is signed off as `acetate_pim_rect` and `acetate_pim_rect_1000`. Releases 2.2 and 2.3 stay the
L of the current appliance. From a fresh clone of 960df22, `make signoff` rebuilt every release
to its recorded checksums, and all eleven configurations gave SIGNOFF PASS (326 min 25 s; release 3.0's two with `--release`, 30 passed each, nothing open) (`runs/release_3_0.rst`).

## Open items

Release 3.0:

- The start is 52.2 % against the plan's 52.0 %, because the locked die goal caps the width.
- The forwarded clocks leave 67.4 ps (`s_axis_aclk`) and 40.9 ps (`m_axis_aclk`) before the
  registers' mean at SS (release 2.3: +2.1 and -9.8 ps). The tree stage aligns them on placement
  estimates, and a trial with a longer reach reached only -55.0 / -34.4 ps, so it was not adopted.
  The top level must balance to the views, which carry these latencies.
- The SLVT share rose from 3.75 to 7.06 % of the functional cells. The placement stage's repair
  added them (1.97 to 10.10 %); why it did so on the rectangle and not on the L was not found.
- Hold inside the block is +5.7 ps at FF. Flat timing at a top level can read a block's own hold
  paths a few ps worse than the block alone; that was reasoned from tool notes, not measured here.
- Setup at 1.2 GHz in `full` is +47.1 ps against release 2.3's +68.0 ps, on `m_axis_tready`'s
  port path through three hold buffers.
- CI took 29 min 24 s on an otherwise idle machine (52 steps, fresh clone of a8b3018), over the 20
  minutes aimed at; the repository's CI on 960df22 took 28 min 50 s. It was not run again in the
  release's clone. The early runs of all eleven configurations alone need about 11,900 CPU
  seconds. Stopping the archived flows after their pin stage would save about 3 minutes, not
  enough, so CI keeps them.

Kept from release 2.3:

- Power, IR drop and the SRAM paths rest on the macros' typical-only views and the fixed
  `macro_mw` of the limits (23.04 / 19.2 mW of the totals). At line rate the total would be about
  41.5 mW at 1.2 GHz.
- The worst hold of release 2.3 is +4.9 ps at FF, into a translated-digest macro's write-data pin,
  and rests on the macros' typical view.
- Seven of release 2.2's sign-off mutants (all caught there) were not drawn for release 2.3 and
  were not run on it.
- The items shared with earlier releases still hold: the two surviving control mutants, the
  test-mode mask of ECO 1 shown by simulation only, the timing models without the clk_sel, rst_n
  and hresetn bounds, DRC on part of the die, switchover figures from RTL simulation, and fewer
  placed cells than about 50,000.

The release history gives each item in full, release 2.2's among them.

## Building

The flow needs the tools listed in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, and the machine's `signoff` command. The `signoff` command is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. Everything that names a tool of the flow,
or holds its own commands and options, is kept in `tools/`, and `tools/README.rst` gives their
versions and which tool runs each step.

| Command | Result |
| --- | --- |
| `make ci` | the CI checks (this is the test command that `.ci/run` calls) |
| `make synth` | netlist in `build/synth/` |
| `make place` | placed, scan-stitched design in `build/flow/` |
| `make layout` | routed design and GDS in `build/flow/` |
| `make signoff` | every layout from a clean checkout, the whole sign-off run of all eleven configurations, and our scripts on each layout. Run again in the same clone, it resumes and redoes only the steps whose inputs changed or that did not pass. |
| `make signoff-current` | the same for the six configurations of releases 2.2, 2.3 and 3.0 |
| `make eco1`, `make fast-layout`, `make spare-layout`, `make eco2-layout`, `make power-layout`, `make rect-layout` | the layouts of releases 1.1, 2.0, 2.1, 2.2, 2.3 and 3.0 in `build/eco1/flow/`, `build/fast/flow/`, `build/spare/flow/`, `build/eco2/flow/`, `build/power/flow/` and `build/rect/flow/` |
| `make views`, `make fast-views`, `make spare-views`, `make eco2-views`, `make power-views`, `make rect-views` | hand-off views of releases 1.1, 2.0, 2.1, 2.2, 2.3 and 3.0, read back by `make views-check`, `make fast-views-check`, `make spare-views-check`, `make eco2-views-check`, `make power-views-check` and `make rect-views-check` |
| `make power-scripts`, `make power-breakdown` | our checks on release 2.3's layout in both bins, and the power of release 2.2's and 2.3's sign-off runs by component |
| `make rect-scripts`, `make rect-report` | our checks and the reports on release 3.0's layout in both bins |
| `make bench BENCH_ARGS=+test=NAME`, `make switchover` | one run of the testbench in four-state simulation |

`make signoff` took 326 min 25 s from an empty build folder at 960df22, one whole sign-off run at a
time (24 to 41 minutes each, peak 28.0 GB). `make signoff-current` has not been timed
on its own; its six whole runs took 160 minutes in that run. Build
outputs go to `build/`, which may be a link to a cache folder.

## Further reading

The Acetate-PIM release history (`doc/release_history.rst`) holds each release's status,
verification, hand-off views, make targets and open items, and the full table of results of
releases 1.1 to 2.2. The table of runs and the record of each run that decided something are in
`runs/README.rst`.
