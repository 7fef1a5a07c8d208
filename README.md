# Acetate-PIM

Acetate-PIM is a tunnel-aware packet identity matcher, one block of an overlay monitoring appliance
ASIC. It pairs each packet seen at one tap with the same packet seen at another tap after
encapsulation or NAT: it finds the innermost IP header (VLAN, MPLS, VXLAN, GENEVE, GRE), builds a
canonical key, takes a CRC-32C digest of the fields that survive encapsulation, restores the pre-NAT
address and port from a 1,024-entry translation table, and looks both digests up in two tables of
recent packets. A hit from another tap leaves the block as a 128-bit match record on AXI4-Stream.
The block takes one packet every three core cycles and is implemented in ASAP7 from SystemVerilog to
a routed GDS, with eight SRAM macros in an L-shaped outline.

![Routed layout of release 2.1](doc/layout_spare.png)

Routed layout of release 2.1, the ECO-ready base (`make layout-picture FLOW_DIR=build/spare/flow
FLOW_STAGES=0`, commit 2436b5a's layout). Release 2.2 is the same die: its metal-only ECO changes
18 nets on M2 to M5, drawn alone among the cells in `doc/eco2_wiring.png` (`make eco2-picture`,
commit 138262f's layout). The 84 spare clusters over the floorplan are in `doc/spare_map.svg`
(`make spare-map`); release 2.0's layout is `doc/layout_fast.png` and release 1.1's
`doc/layout.png`.

## Status

**Release 2.2** is release 2.1's die with a metal-only fix, ECO 2: the block keeps packets off the
translation table while the host clears it (from the core edge that takes a clear of the table
until a clear finishes, also across a core reset in mid-clear, every packet is handled as with
`nat_en` at 0), and `ID` reads 0x5049_4D02. The fix is eight of release 2.1's spare cells (three
OR2, two AND2, an OAI21, an INV and a spare flop for the bit `clear_open`), connected on release
2.1's routed database; the 18 touched nets are routed on M2 to M5 with every other net's wiring
held, so no cell is added, removed, moved or resized, fill included, and M1, M6, M7, V5, V6 and
above are unchanged (layers changed: M2 to M5 and V1 to V4). The function is release 2.1's
sources with ECO 1's patches and then `eco/eco2_rtl.patch` and `eco/eco2_tb.patch`
(`doc/specification.rst`, section "Metal-only ECO 2 (release 2.2)"; `runs/eco2_metal.rst`). One
netlist, DEF and GDS are signed off as `acetate_pim_eco2` under the grade's locked limits at 1.2
GHz and as `acetate_pim_eco2_1000` under release 1.x's at 1.0 GHz, both with `[frozen] keep =
["ports", "base_layers", "pins", "pin_order", "outline"]` and `layers = ["M6", "M7", "V5", "V6"]`
against release 2.1's final DEF.In the working tree, the whole sign-off runs with `--record` gave
**SIGNOFF PASS** for both bins (`acetate_pim_eco2` 29 passed at 9c157cf, `acetate_pim_eco2_1000`
29 passed at 2503102; frozen 9 of 9, equivalence 6 of 6 with the patched synthesis), and our
scripts passed on the ECO's layout in both bins (`runs/eco2_metal.rst`). Its commit is e9bb9a0 (tag `v2.2`).
From a fresh clone of e9bb9a0 beside the specification's locked limits, `make signoff` gave
**SIGNOFF PASS** for all seven configurations (`acetate_pim` 29 passed, `acetate_pim_eco1` 30,
`acetate_pim_fast` 29, `acetate_pim_spare` 30, `acetate_pim_spare_1000` 30, `acetate_pim_eco2`
30, `acetate_pim_eco2_1000` 30; lock, goals and record included, frozen 9 of 9 in both bins of
2.2) with our scripts passing on all five layouts, releases 1.0, 1.1, 2.0 and 2.1 rebuilt to the
same final DEFs (954353fd..., 2b3b704e..., f949fede..., c14ef24f...), and both bins' views were
built and read back, their LEF's pins equal to release 1.1's (`runs/release_2_2.rst`). CI
(`.ci/run`, 36 steps in four lanes) passed in 14 min 14 s, measured beside `make signoff`.  `signoff
run ... --release` gave **SIGNOFF PASS** for both bins (30 passed each, nothing open). Later
commits change only documents, run records and the README.

**Release 2.1** is the ECO-ready base and one die for both speed bins: release 2.0's function (the
locked RTL and testbench with ECO 1's patches, the grade's synthesis netlist, constraints and Vt
plan) on a new layout of the same floorplan that holds 84 clusters of spare cells (1,512 cells:
gates, scan flops and tie cells, LVT, inputs tied low, named `spare_*`), so that the next fix can be
made in metal and via layers only. Every pin has release 1.1's layer and shape, from a pin list
generated from release 1.1's final DEF, so the top level keeps the abstract it holds. The one DEF
and GDS are signed off twice: as `acetate_pim_spare` under the grade's locked limits at 1.2 GHz and
as `acetate_pim_spare_1000` under release 1.x's at 1.0 GHz, both with a `[frozen]` table that keeps
ports, pins, pin order and outline against release 1.1's final DEF (`doc/specification.rst`,
section "ECO-ready base (release 2.1)"; `runs/spare_base.rst`). Its commit is 79081c7 (tag `v2.1`). From a fresh clone
of 79081c7 beside the specification's locked limits, `make signoff` gave **SIGNOFF PASS** for all
five configurations (`acetate_pim` 29 passed, `acetate_pim_eco1` 30, `acetate_pim_fast` 29,
`acetate_pim_spare` 30, `acetate_pim_spare_1000` 30; lock, goals and record included, frozen 4 of 4
in both bins) with our scripts passing on all four layouts, `signoff run ... --release` gave
**SIGNOFF PASS** for both bins (nothing open), and both bins' views were built and read back, their
LEF's pins equal to release 1.1's (`runs/release_2_1.rst`). CI (`.ci/run`, 33 steps) passed in 18 min
47 s, measured beside `make signoff`. Later commits change only documents, run records and the
README.

**Release 2.0** is the 1.2 GHz grade of release 1.1's function: the same locked RTL and testbench
with ECO 1's patches, on a layout of its own, with every clock 1.2 times as fast (`clk_hi` 0.8333
ns, `clk_lo` 1.3333 ns, `hclk` 3.3333 ns, `scan_clk` 8.3333 ns) under its own locked limits
(`signoff/acetate_pim_fast.toml`). It was closed by implementation only: synthesis at the grade's
constraints with LVT registers, SLVT logic where repair needs it, and the same floorplan, macros,
pin sides and pin order (`runs/fast_baseline.rst`, `runs/fast_layout.rst`). Its commit is 3a10f1f (tag `v2.0`). From a fresh clone
of 3a10f1f beside the specification's locked limits, `make signoff` gave **SIGNOFF PASS** for all
three configurations (`acetate_pim` 29 passed, `acetate_pim_eco1` 30 passed, `acetate_pim_fast` 29
passed; lock, goals and record included) with our scripts passing on all three layouts, `signoff
run signoff/acetate_pim_fast.toml --release` gave **SIGNOFF PASS** (29 passed, nothing open), and
`make fast-views` and `make fast-views-check` built and read back the grade's views
(`runs/release_2_0.rst`). CI (`.ci/run`, 24 steps) passed in 11 min 22 s. Later commits change only
documents, run records and the README.

**Release 1.1** is commit 6e77610 (tag `v1.1`): release 1.0 with ECO 1, after which
`STATUS.clk_lo_active` reads 0 whenever `test_mode` is 1, where the core runs on `scan_clk`. ECO 1 is
one AND gate in front of the bit's `hclk` synchronizer, copied into release 1.0's routed database
with every other cell in place (`runs/eco1_status.rst`). From a fresh clone of 6e77610, `make
signoff` gave **SIGNOFF PASS** for both releases and `signoff run signoff/acetate_pim_eco1.toml
--release` **SIGNOFF PASS** (`runs/release_1_1.rst`).

**Release 1.0** is commit eed0ad5 (tag `v1.0`); `make signoff` and its release run gave **SIGNOFF
PASS** (`runs/release_1_0.rst`). Its RTL and testbench are locked; ECO 1 changes them only through
the patches in `eco/`, which make applies to a copy under the build folder.

The grade's changes to the flow leave releases 1.0 and 1.1 as they were: their final DEFs kept
their MD5 (954353fd... and 2b3b704e...) before and after (`runs/fast_layout.rst`). The merged GDS
is now written without time stamps, so two builds of one DEF give the same bytes
(`runs/release_2_0.rst`); the GDS of releases 1.0 and 1.1 therefore differ from their tagged
builds in those fields alone.

Release 2.1's changes to the shared flow files leave releases 1.0, 1.1 and 2.0 as they were:
their final DEFs kept their MD5 (954353fd..., 2b3b704e... and f949fede...) when rebuilt after the
changes (`runs/spare_base.rst`).

All releases share the die (191.16 x 190.62 um, 36,439 um2, notch 92.99 x 92.88 um in the
northeast). The SRAM macros have typical-only views, so the figures that rest on them are
estimates. Release 2.2's figures come from the whole sign-off runs of both bins with `--record`
at 9c157cf (1.2 GHz) and 2503102 (1.0 GHz), on the layout that `make eco2-layout` builds from
commit 138262f on (final DEF 13c4e223...), and our scripts on it (`runs/eco2_metal.rst`). Release
2.1's figures come from the whole sign-off runs of both bins on the layout of commit
2436b5a (`runs/spare_base.rst`, `runs/release_2_1.rst`) and our scripts on it; release 2.0's from
the grade's whole sign-off run with `--record` at
commit 8f6ff8c (`runs/fast_layout.rst`) and our scripts on the same layout; release 1.1's from the
whole sign-off run of ECO 1 at commit 5922093 (`runs/eco1_status.rst`).

| Target | Limit (1.x / 2.0) | Release 1.1 (1.0 GHz) | Release 2.0 (1.2 GHz) | Release 2.1 at 1.2 GHz / 1.0 GHz | Release 2.2 at 1.2 GHz / 1.0 GHz | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Setup at SS, full rate | 0 ps or more | +111.0 ps | +79.4 ps | +51.3 / +151.1 ps | +51.3 / +149.3 ps | sign-off |
| Setup at SS, reduced rate and shift | 0 ps or more | +347.1 ps | +260.5 ps | +271.7 / +350.1 ps | +271.7 / +350.1 ps | sign-off |
| Hold at FF and SS, every mode | 0 ps or more | +3.8 ps (FF, shift) | +5.7 ps (FF) | +3.9 / +3.9 ps (FF, shift, an ingress input) | +4.8 / +4.8 ps (FF, shift, the same ingress input) | sign-off |
| Core skew, both rate modes | 80 ps | 39.3 ps | 29.9 ps | 24.6 ps (both bins) | 24.6 ps (both bins) | `scripts/clock_tree_check.py` |
| Insertion from clk_hi / clk_lo, mux included | 350 ps | 304.3 / 303.0 ps | 297.4 / 294.2 ps | 299.1 / 295.3 ps (both bins) | 299.1 / 295.3 ps (both bins) | `scripts/clock_tree_check.py` |
| SLVT share of cells | 25 % | 1.22 % | 5.76 % | 4.94 % of functional cells (4.78 % with the spares) | 4.94 % of functional cells (4.78 % with the spares) | `scripts/slvt_share.py` |
| Utilization over the L | 52 % at the start | 52.0 % start, 57.9 % routed | 52.0 % start, 59.4 % routed | 52.0 % start, 59.9 % routed | 52.0 % start, 59.9 % routed | `scripts/utilization.py` |
| Die bounding box | 36,550 um2 | 36,439 um2 | 36,439 um2 | 36,439 um2 | 36,439 um2 | sign-off goal |
| Static IR drop per rail | 3 % | 0.62 % | 0.59 % | 0.90 / 0.75 % | 0.90 / 0.75 % | sign-off (estimate; fed at the M7 pins) |
| Throughput | 3.0 core cycles per packet | 3.0 (333 Mpps) | 3.0 (400 Mpps) | 3.0 (400 / 333 Mpps) | 3.0 (400 / 333 Mpps) | sign-off's bench, workload run |
| Switchover: shortest core clock pulse | 500 / 416.7 ps | 500 ps both ways | 417 ps both ways, 544 of 544 and 48 of 48 records | release 2.0's RTL and runs | release 2.0's runs; the clock mux is unchanged | switchover run (`make fast-switchover` for 2.0) |
| Forwarded clocks minus register mean, SS | | -26.2 / -16.1 ps | -3.9 / +9.3 ps | +13.4 / +3.3 ps (both bins) | release 2.1's tree, not measured again | `make forwarded-clocks`, `make fast-forwarded-clocks`, `make spare-forwarded-clocks` |
| Translation address to digest-table hit | 7 cycles | 7 | 7 | 7 | 7 | RTL assertion, every bench run |
| Placed cells | about 50,000 | 44,008 | 47,723 | 48,487: 46,975 functional and 1,512 spare | 48,487: 46,983 functional (8 of them used spares) and 1,504 free spares | sign-off; `scripts/slvt_share.py` for the split |
| Spare cells: clusters, reach of each type | 15 um reach | none | none | 84 clusters, 14.61 to 14.88 um | 8 used; reach of the rest 14.61 to 14.88 um, but AND2 29.40, OR2 29.35, OAI21 22.82 um at clusters c032 and c033 | `scripts/spare_check.py` |
| Pins against release 1.1's | | | 124 moved 0.19 to 1.47 um | 0 changes | 0 changes | sign-off's `[frozen]` check, `make spare-lef-pins` |
| DRC, LVS, router violations | none | none | none | none | none | sign-off |
| Power, workload in `full` | | 46.3 mW (41.8 mW macros) | 55.7 mW (50.0 mW macros) | 56.5 / 47.3 mW (50.0 / 41.8 mW macros) | 56.5 / 47.3 mW (50.0 / 41.8 mW macros) | sign-off (estimate) |
| Mutants, all / control | 85 % / 70 % | 30 of 30 / 18 of 20 | 30 of 30 / 18 of 20 | 30 of 30 / 18 of 20 | 30 of 30 / 18 of 20; interlock 12 of 12 | sign-off |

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
(`make eco1-bench-unpatched`). For release 2.0 (`make fast-scripts`): the scan shift through all
sixteen chains and the four-state check after reset on the grade's routed netlist with every clock
at the grade's period, the switchover run at `+period_ns=0.8333`, and sign-off's bench, coverage and
mutants at that period. For ECO 2: a twelfth run, `+test=natclear`, beside the contention run
(translated pairs through a clear under traffic, a core reset in mid-clear, a later clear, a
refused and two rejected clears), every run in four states on the patched RTL at both bins'
periods (`make eco2-bench`, `make eco2-bench-1000`), the patched bench's failure on release 2.1's
sources (`make eco2-bench-unpatched`), twelve mutants of the interlock, each caught (`make
eco2-interlock-mutants`), the patched four-state and host unit benches, and on the ECO's routed
netlist in both bins the scan shift, the four-state check and the natclear run (`make
eco2-scripts`). In the whole sign-off runs of ECO 2 coverage is 100 % of 701 lines and 257
branches, and the mutants are caught 30 of 30 and 18 of 20.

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

Release 2.2, ECO 2:

- The interlock's path from `cmd_busy` through the spares in clusters c033 and c028 to the
  translation stage keeps +107.0 ps of setup at 1.2 GHz (SS, `full`), against +226.3 ps for the
  `nat_en` path that it replaces; most of the 119 ps is the 55 um of wire between the clusters.
  It is not the worst path.
- The `clear_open` flop is a spare flop outside the scan chains, so scan neither loads nor
  observes it, and a fault in the three gates before it or in its output is not tested by the
  chains.
- The spares left near the register file and the command logic reach less far: AND2 29.40 um,
  OR2 29.35 um and OAI21 22.82 um at worst, over the base's 15 um, around clusters c032 and c033.
- `clear_open` has no reset and is undefined until the first clear finishes; the power-up rule
  covers it, and four-state simulation shows it unknown until then. A core reset after the last
  set is written but before the clear finishes leaves the interlock on with the table already
  clear; the driver's retry after result 1 ends it.
- The natclear run covers full rate only, not `clk_lo` or test mode. Its "must not translate"
  window starts at the CMD write, and a window 8 core cycles earlier also passes, so an interlock
  late by a few core edges would not be caught.
- Hold at FF is +4.8 ps at worst in both bins, on the ingress input `s_axis_tdata[248]` that
  gave release 2.1's +3.9 ps, and the 1.0 GHz bin's full-rate setup reads +149.3 ps against
  +151.1 ps, on the input `m_axis_tready`. Both are port paths, which sign-off times from the
  register nearest the mean clock arrival; we did not trace what moved them.
- The reference model still gives `ID` as revision 1; the bench compares a read of the ID word
  with its own value, so no case file changed.
- Until 9c157cf our bench target ignored the simulator's exit code, so a failed assertion of the
  design passed a run whose last line read `BENCH PASS`. Every run of ECO 1's and ECO 2's benches
  passes with the fix; sign-off's own bench check was not affected.
- Release 2.1's items below hold for it too, except that a metal-only change has now been made.

Release 2.1, the ECO-ready base:

- The spares cost the full-rate path 28 ps of setup slack at 1.2 GHz (+51.3 ps against release
  2.0's +79.4 ps): the fixed clusters take sites among the logic, which global route read as 21 ps
  where release 2.0 had 71. Hold at FF is +3.9 ps at worst, on an ingress input whose hold budget
  is 0 ps, as in release 1.x.
- The plan needs 84 clusters and 1,512 cells, not the review's estimate of about 60 and 1,000: the
  grid leaves the die's edges, the macros' sides and the strip beside the notch up to 22 um from a
  spare, and 42 fill clusters cover them. Reach is measured to the cells' centres from the free
  sites outside the macros' halos; a cell in a 3 um halo can be up to 3 um further.
- The forwarded clocks leave 13.4 ps (`s_axis_aclk`) and 3.3 ps (`m_axis_aclk`) after the mean
  register edge at SS; release 2.0's tolerance setting moves only early branches.
- No metal-only change was made or tried on release 2.1: the spares' use rests on their ties,
  clocks and places, which our spare check holds, not on a routed ECO.
- The 168 spare flops are scan flops on no chain; the scan figures count them apart.
- Release 2.0's items below hold for it too, except the moved south-edge pins.

Release 2.0, the 1.2 GHz grade:

Release 2.0, the 1.2 GHz grade:

- Hold at FF is +5.7 ps at worst, on a scan path between two match entries, and the ingress
  inputs, whose hold budget is 0 ps, stay a few ps above 0 as in release 1.x (5 to 7 ps in the
  flow's reports). The grade's LVT registers have shorter clock-to-output delays than release
  1.x's RVT ones, which its hold buffers make up.
- Setup at SS keeps +79.4 ps; the closest paths are the translation lookup's and the normalizer's
  into the digest, which the baseline showed to be logic- and register-bound
  (`runs/fast_baseline.rst`).
- 124 of the south edge's pins sit 0.19 to 1.47 um west of release 1.1's, with the same order,
  sides and layers; the west and notch pins are where release 1.1 has them. (An earlier version
  of this list said "up to about 0.7 um": that was the shift of the register centre that the pin
  stage centres the south groups on, not of the pins. Release 2.1 puts every pin back.)
- The switchover figures come from RTL simulation, where each pulse is exactly half the period;
  the routed clock mux's pulse widths are held by sign-off's pulse-width check (at least +341 ps
  of slack at SS).
- The grade shares release 1.1's items below (SRAM estimates, IR drop at the M7 pins, the two
  surviving control mutants, the test-mode mask shown by simulation only, the timing models'
  missing path-delay bounds) and its placed cells, 47,723, are below the specification's 50,000.

Releases 1.0 and 1.1:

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
| `eco/` | patches of ECO 1 and ECO 2 (RTL and testbench) and the design files of the patched sources |
| `fast/`, `constraints/fast/`, `flow/settings/fast/` | the 1.2 GHz grade's design file (patched sources, its four clocks), constraints and layout settings |
| `flow/settings/spare/`, `flow/settings/spares.tcl`, `flow/spares.tcl` | release 2.1's settings (the pin list generated from release 1.1's final DEF, the spare prefix), the spare plan's settings and the spare stage |
| `eco/eco2_*`, `flow/eco2*.tcl`, `flow/settings/eco2.tcl`, `tests/eco2/` | ECO 2: its patches, design files of both bins, the cells on release 2.1's netlist and their spare map (generated by `scripts/eco2_map.py`), the connect, route and final stages, and the interlock's mutants |
| `views.mk`, `integration.mk`, `eco1.mk`, `fast.mk`, `spare.mk`, `eco2.mk`, `eco2_bench.mk` | make rules of the hand-off views, of the integration notes' figures, of ECO 1, of the 1.2 GHz grade, of the ECO-ready base and of ECO 2 and its benches, included by the `Makefile` |

## Hand-off views

`make views` writes the views of release 1.1, from ECO 1's final layout, into `build/views/` once
`make eco1` (or `make signoff`) has built it, and runs no stage of the flow itself; with
`VIEWS_SOURCE=build/flow` it writes release 1.0's. `make fast-views` writes release 2.0's, at the
grade's periods and from its constraints, into `build/fast/views/` in the same form. `make
spare-views` writes release 2.1's into `build/spare/views/bin_1200/` and `bin_1000/`, each bin's
models and constraints at its periods; the GDS, LEF, netlist and SPEF of the two folders are equal
byte for byte, and the LEF's pins equal release 1.1's (`make spare-lef-pins`). `make eco2-views` writes release 2.2's the same way into
`build/eco2/views/bin_1200/` and `bin_1000/`:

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
| `make signoff` | all five layouts and seven configurations from a clean checkout: release 1.0 to GDS, its whole sign-off run and our scripts; ECO 1, its whole sign-off run and our scripts on its layout; the 1.2 GHz grade to GDS, its whole sign-off run and our scripts on its layout; release 2.1's pin list checked, its layout to GDS, the whole sign-off runs of both bins and our scripts in each; ECO 2's patched synthesis, its spare map checked, its layout on release 2.1's routed database, the whole sign-off runs of both bins and our scripts in each |
| `make eco2-layout` | release 2.2: ECO 2 on release 2.1's routed database (connect, route of the touched nets with every other net held, splice, final files and GDS) in `build/eco2/flow/` |
| `make eco2-scripts`, `make eco2-slack`, `make eco2-paths`, `make eco2-layers` | our scripts on release 2.2's layout in both bins, its timing reports, the paths through the ECO before and after, and the layers that changed against release 2.1 |
| `make eco2-bench`, `make eco2-bench-1000`, `make eco2-bench-unpatched`, `make eco2-interlock-mutants`, `make eco2-xprop-src`, `make eco2-unit` | every run of the patched bench in four states at each bin's periods, its failure on release 2.1's sources, the interlock's mutants, and the patched four-state and host unit benches |
| `make eco2-map`, `make eco2-map-check` | writes the spare map again from the ECO's cells and release 2.1's final DEF, or compares it with the committed one |
| `make eco2-views`, `make eco2-views-check`, `make eco2-lef-pins` | release 2.2's hand-off views of both bins in `build/eco2/views/`, read back, and its LEF's pins against release 1.1's |
| `make spare-layout` | release 2.1: the grade's netlist, release 1.1's pins, the spare stage, every stage to GDS with its ECO rounds and the spare check after each, in `build/spare/flow/` |
| `make spare-scripts`, `make spare-report`, `make spare-slack`, `make spare-forwarded-clocks` | our scripts on release 2.1's layout in both bins, its timing reports and forwarded clocks |
| `make spare-views`, `make spare-views-check`, `make spare-lef-pins` | release 2.1's hand-off views of both bins in `build/spare/views/`, read back, and its LEF's pins against release 1.1's |
| `make spare-pin-list` | writes the pin list again from release 1.1's final DEF (`spare-pin-list-check` compares) |
| `make fast-layout` | release 2.0: the grade's synthesis and layout to GDS with its ECO rounds, in `build/fast/flow/` |
| `make fast-baseline` | release 1.1's layout timed under the grade's constraints, with the failing paths sorted into classes |
| `make fast-scripts`, `make fast-report` | our scripts and the timing reports on the grade's layout |
| `make fast-views`, `make fast-views-check` | the grade's hand-off views in `build/fast/views/`, read back |
| `make layout eco` | release 1.0's routed layout in `build/flow/` |
| `make eco1` | release 1.1: release 1.0's layout, then ECO 1 on it in `build/eco1/flow/` |
| `make eco1-scripts`, `make eco1-report` | our scripts and the timing reports on ECO 1's layout |
| `make views` | hand-off views of release 1.1 in `build/views/`: GDS, abstract LEF, timing models of each mode at SS and FF, netlist, SPEF, top-level SDC of each mode (`runs/views.rst`) |
| `make views-check` | reads the views back against each other and the flat block |
| `make hold-report`, `make forwarded-clocks`, `make integration-tables` | the hold paths, forwarded-clock latencies and generated tables of the integration notes |

Build outputs go to `build/`, which may be a link to a cache folder.
