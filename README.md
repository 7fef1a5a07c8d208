# Acetate-PIM

Acetate-PIM is a tunnel-aware packet identity matcher, one block of an overlay monitoring appliance
ASIC. It pairs each packet seen at one tap with the same packet seen at another tap after
encapsulation or NAT. It finds the innermost IP header, takes a CRC-32C digest of the fields that
survive encapsulation, restores the pre-NAT address and port from a 1,024-entry translation table,
and looks both digests up in two tables of recent packets. A hit from another tap leaves the block
as a 128-bit match record on AXI4-Stream.

The block is one flat level in ASAP7, from SystemVerilog to a routed GDS, with eight SRAM macros.
Releases 1.0 to 2.3 have an L-shaped outline, and releases 3.0 and 3.1 are a rectangle of the L's
height. It is built in two speed bins, 1.0 GHz and 1.2 GHz `clk_hi`, and has three modes: `full`
on `clk_hi`, `reduced` on `clk_lo` and `shift` for scan. It takes one packet every three core
cycles. The function is defined in the Acetate-PIM specification (`doc/specification.rst`), the
ports and registers in the interface document (`doc/interface.rst`) and the top level's
requirements in the integration notes (`doc/integration.rst`).

![Routed layout of release 3.1](doc/layout_hand_off.png)

Routed layout of release 3.1, the rectangular die's hand-off revision (run 3 of
`runs/hreset_mend.rst`).

## Targets and results

| Target (limit) | Release 1.1 | Release 2.3 at 1.2 GHz | Release 2.3 at 1.0 GHz | Release 3.1 at 1.2 GHz | Release 3.1 at 1.0 GHz |
| --- | --- | --- | --- | --- | --- |
| Setup at SS, full rate (0 ps or more) | +111.0 ps | +68.0 ps | +166.3 ps | +66.3 ps | +99.3 ps (the `rst_n` input; the logic paths have more) |
| Setup at SS, reduced rate and shift (0 ps or more) | +347.1 ps | +271.8 ps | +350.2 ps | +99.3 ps (the `rst_n` input, whose bound now holds the top's share) | +99.3 ps (as at 1.2 GHz) |
| Hold at FF and SS, every mode (0 ps or more) | +3.8 ps (FF, shift) | +4.9 ps (FF, a macro data input) | +4.9 ps (FF, a macro data input) | +6.0 ps (FF, an ingress input in shift) | +6.0 ps (as at 1.2 GHz) |
| Core skew, both rate modes (80 ps) | 39.3 ps | 37.9 ps | 37.9 ps | 25.0 ps | 25.0 ps |
| Insertion from clk_hi / clk_lo, mux included (350 ps) | 304.3 / 303.0 ps | 316.0 / 313.8 ps | 316.0 / 313.8 ps | 332.1 / 328.7 ps | 332.1 / 328.7 ps |
| Macro clock pins at SS, full rate (350 ps and no later than the registers' mean) | | 237 to 283 ps (mean 295.0) | as at 1.2 GHz | 259 to 286 ps (mean 319.8) | as at 1.2 GHz |
| SLVT share of cells (25 %) | 1.22 % | 3.75 % of functional cells | 3.75 % of functional cells | 4.79 % of functional cells | 4.79 % of functional cells |
| Utilization over the outline (52 % at the start) | 52.0 % start, 57.9 % routed | 51.9 % start, 59.4 % routed | 51.9 % start, 59.4 % routed | 52.2 % start, 60.3 % routed | 52.2 % start, 60.3 % routed |
| Die area (release 3.x: 27,450 um2; the L's bounding box: 36,550 um2) | 36,439 um2 | 36,439 um2 | 36,439 um2 | 27,442 um2 | 27,442 um2 |
| Static IR drop per rail (3 %) | 0.62 % | 0.66 % | 0.55 % | 0.53 % | 0.44 % |
| Throughput (3.0 core cycles per packet) | 3.0 (333 Mpps) | 3.0 (400 Mpps) | 3.0 (333 Mpps) | 3.0 (400 Mpps) | 3.0 (333 Mpps) |
| Switchover: shortest core clock pulse (500 ps at 1.0 GHz, 416.7 ps at 1.2 GHz) | 500 ps both ways | release 2.0's runs (clock mux unchanged) | release 2.0's runs (clock mux unchanged) | release 2.0's runs (clock mux unchanged) | release 2.0's runs (clock mux unchanged) |
| Forwarded clocks minus register mean, SS / FF (20 ps from release 3.1) | -26.2 / -16.1 ps at SS | +2.1 / -9.8 ps at SS | +2.1 / -9.8 ps at SS | -4.2 / +2.1 ps at SS, -9.0 / -6.1 ps at FF | -4.2 / +2.1 ps at SS, -9.0 / -6.1 ps at FF |
| Translation address to digest-table hit (7 cycles) | 7 | 7 | 7 | 7 | 7 |
| Placed cells (about 50,000) | 44,008 | 47,642, of which 1,512 free spares | 47,642, of which 1,512 free spares | 47,908, of which 1,242 free spares | 47,908, of which 1,242 free spares |
| Spare cell reach (15 um) | none | 14.61 to 14.88 um | as at 1.2 GHz | 14.61 to 14.88 um | as at 1.2 GHz |
| Pins and abstract (no limit) | | 0 changes against release 1.1 | 0 changes against release 1.1 | release 3.0's abstract byte for byte; ingress 0 changes against release 1.1 | as at 1.2 GHz |
| DRC, LVS, router violations (none) | none | none | none | none | none |
| Total power in the workload, mode `full` | 46.3 mW (41.8 mW macros) | 32.1 mW (25.7 mW macros, 1.6 mW of it clock pins) | 26.9 mW (21.6 mW macros) | 31.7 mW (25.6 mW macros) | 26.6 mW (21.5 mW macros) |
| Power goal, sign-off's `power_mw` (46.0 mW at 1.2 GHz, 38.5 mW at 1.0 GHz) | none | goal line passes (32.08 mW) | goal line passes (26.93 mW) | goal line passes | goal line passes |
| Mutants, all / control (85 % / 70 %) | 30 of 30 / 18 of 20 | 30 of 30 / 18 of 20 | 30 of 30 / 18 of 20 | 30 of 30 / 18 of 20 | 30 of 30 / 18 of 20 |

Release 1.1's figures come from the whole sign-off run of ECO 1 at commit 5922093
(`runs/eco1_status.rst`). Release 2.3's come from the whole sign-off runs of `acetate_pim_power`
and `acetate_pim_power_1000` with `--release` in a fresh clone of 52d50cf (`runs/release_2_3.rst`)
and our scripts on that layout (`runs/power_die.rst`). Release 3.1's come from the whole sign-off
runs of `acetate_pim_rect` and `acetate_pim_rect_1000` with `--record` in the working tree on the
layout of run 3 (final DEF a9c20b3c...), at commit 1a24bf6, and our scripts on that layout
(`runs/hreset_mend.rst`); a fresh-clone `make signoff` of f2aad90 rebuilt that layout byte for byte
and gave the same figures with `--release`. From release 3.1 the
asynchronous inputs carry the top's share of their bounds, so the block keeps 150 ps of each, and
that path sets the reduced-rate setup (and full rate at 1.0 GHz). The SRAM macros have
typical-only views, so power, IR drop and the SRAM paths are estimates. The release history gives
the source of each row, release 3.0's figures and those of releases 2.0 to 2.2.

## Releases

The head signs off the releases in production: 2.2 and 2.3 on the L of the current appliance, and
3.1 on the rectangle of the next. Releases 1.0 to 2.1 and 3.0 are rebuilt and signed off from
release 3.0's commit, and the release history gives each one's commit, tag, final DEF and GDS
checksums and the commands.

| Release | Commit, tag | What it is | Sign-off |
| --- | --- | --- | --- |
| 1.0 | eed0ad5, `v1.0` | first layout at 1.0 GHz; RTL and testbench frozen | `acetate_pim` (left the head) |
| 1.1 | 6e77610, `v1.1` | ECO 1: `STATUS.clk_lo_active` reads 0 in test mode | `acetate_pim_eco1` (left the head) |
| 2.0 | 3a10f1f, `v2.0` | the 1.2 GHz grade | `acetate_pim_fast` (left the head) |
| 2.1 | 79081c7, `v2.1` | ECO-ready base, 84 spare clusters, both bins | `acetate_pim_spare`, `_spare_1000` (left the head) |
| 2.2 | e9bb9a0, `v2.2` | metal-only ECO 2, `ID` 0x5049_4D02 | `acetate_pim_eco2`, `_eco2_1000` |
| 2.3 | c4d9b03, `v2.3` | low-power die, SRAM clock gates | `acetate_pim_power`, `_power_1000` |
| 3.0 | 968a43f, `v3.0` | rectangular die for the next appliance | `acetate_pim_rect`, `_rect_1000` (left the head) |
| 3.1 | not yet released | 3.0's die revised for hand-off, with the hclk reset mend | `acetate_pim_rect`, `_rect_1000` |

**Release 3.1** is release 3.0's die laid out again for hand-off, with release 3.0's abstract byte
for byte and release 2.3's function but for one mend: a write that `hresetn` cuts in its data
phase no longer takes effect, where releases 1.0 to 3.0 performed it with the bus's `hwdata` and
could clear the translation table with it. The requests toward the core now wait until the reset
synchronizer has seen the pin at the write's last edge, and `hreadyout` is high during the hclk
reset. The placement repair no longer chases the clock
mux's gate enable, which under ideal clocks read -210 ps; its clock pins now get their tree
latency before the tree, and the SLVT share falls from 7.06 to 4.79 %. The forwarded clocks leave
within 20 ps of the registers' mean at SS and FF (release 3.0: 67.4 and 40.9 ps early at SS), and
a step on the routed database adds delay cells where they do not. The hold buffers that the tree
stage put on `m_axis_tready`'s path are taken off where the extracted layout allows, and setup at
1.2 GHz is +66.3 ps (release 3.0: +47.1 ps). The top's share of the `clk_sel`, `rst_n` and `hresetn`
bounds is in sign-off's constraints and in the views. Both levels gave SIGNOFF PASS with
`--record` in the working tree (`runs/rect_hand_off.rst`, `runs/hreset_mend.rst`).

## Open items

Release 3.1:

- The release is not tagged. A fresh-clone `make signoff` of f2aad90 passed every step, with six
  SIGNOFF PASS lines (the rectangle's with `--release`), but it was not started at the beginning
  of a session as the release process asks (`runs/hreset_mend.rst`). CI passed in a fresh clone of f2aad90 on an otherwise idle machine in 11 min 39 s (38
  steps), within the 20 minutes aimed at.
- Releases 2.2 and 2.3, in production on the L, keep the hclk reset fault. Their tops must let
  `hresetn` fall only while no write to the block is in its data phase (integration notes, Reset
  sequencing).
- Hold inside the block is +6.0 ps at FF (an ingress input in `shift`). Flat timing at a top level
  can read a block's hold paths 4 to 6 ps worse; the ECO rounds keep 8 ps in our extraction, which
  sign-off reads up to 2 ps lower. This was not measured in flat timing.
- Our reports read setup at SS 2.6 ps below sign-off on the same endpoint, from our own
  extraction. Our final report also reads a port hold in `shift` at FF as +0.9 ps (`hrdata[3]`),
  because its session picks the ports' reference register before extraction; the hold report,
  the ECO check and sign-off do not see it.
- The layout's constraints give the three asynchronous inputs no input delay (the grade's file),
  so placement and repair do not see the top's shares; the ECO rounds and sign-off do.
- Why the placement repair turned 8 points of cells to SLVT on release 3.0's placement and under
  one point on the L's, and why the share rose from 2.67 to 4.79 % with the mend's netlist, was
  not found.
- The timing models still hold setup and hold arcs at the three asynchronous pins, which the top
  must not time against; the bounds reach the top as the shares in the views' SDCs.

Kept from release 2.3:

- Power, IR drop and the SRAM paths rest on the macros' typical-only views and the fixed
  `macro_mw` of the limits (23.04 / 19.2 mW of the totals).
- Release 2.3's worst hold is +4.9 ps at FF, into a translated-digest macro's write-data pin, and
  rests on the macros' typical view. Seven of release 2.2's sign-off mutants were not drawn for
  release 2.3 and were not run on it.
- The items shared with earlier releases still hold: the two surviving control mutants, the
  test-mode mask of ECO 1 shown by simulation only, DRC on part of the die, switchover figures
  from RTL simulation, and fewer placed cells than about 50,000.

The release history gives each item in full, those of earlier releases among them.

## Building

The flow needs the tools listed in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, and the machine's `signoff` command. The `signoff` command is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. Everything that names a tool of the flow,
or holds its own commands and options, is kept in `tools/`, and `tools/README.rst` gives their
versions and which tool runs each step.

| Command | Result |
| --- | --- |
| `make ci` | the CI checks (this is the test command that `.ci/run` calls) |
| `make signoff` | from a clean checkout: the layouts that the six configurations of releases 2.2, 2.3 and 3.1 read, each earlier one compared with its released MD5, the rectangle's pin-stage gate, the six whole sign-off runs (release 3.1's with `--release`), and our scripts and views on each kept layout. Run again in the same clone, it resumes and redoes only the steps whose inputs changed or that did not pass. |
| `make eco2-layout`, `make power-layout`, `make rect-layout` | the layouts of releases 2.2, 2.3 and 3.1 in `build/eco2/flow/`, `build/power/flow/` and `build/rect/flow/` |
| `make layout eco`, `make eco1`, `make fast-synth`, `make spare-layout` | what those read: release 1.0's layout, ECO 1 (release 1.1), release 2.0's synthesis and release 2.1's layout |
| `make views`, `make eco2-views`, `make power-views`, `make rect-views` | hand-off views of releases 1.1, 2.2, 2.3 and 3.1, read back by `make views-check`, `make eco2-views-check`, `make power-views-check` and `make rect-views-check` |
| `make power-scripts`, `make rect-scripts`, `make rect-report` | our checks on release 2.3's and 3.1's layouts in both bins, and the rectangle's reports |
| `make rect-pins-gate`, `make rect-lef-abstract`, `make rect-forwarded-clocks`, `make rect-async-paths` | release 3.1's pin stage and abstract against release 3.0's, its forwarded clocks and its asynchronous inputs' paths |
| `make rect-bench`, `make rect-bench-1000`, `make rect-unit` | every run of the testbench on release 3.1's sources in each bin, and the host unit bench with its power-up runs |
| `make bench BENCH_ARGS=+test=NAME`, `make switchover` | one run of the testbench in four-state simulation |

`make signoff` took 131 min 21 s in a fresh clone of f2aad90 (six configurations, every step
passed), and a whole sign-off run takes 15 to 26 minutes and up to 29.5 GB, so the runs go one at
a time. Build outputs go to `build/`, which may be a link to a cache
folder.

## Further reading

The Acetate-PIM release history (`doc/release_history.rst`) holds each release's status,
verification, hand-off views, make targets and open items, and the full table of results of
releases 1.1 to 2.2. The table of runs and the record of each run that decided something are in
`runs/README.rst`.
