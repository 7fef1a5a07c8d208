===============
Release history
===============

Releases 1.0 to 2.3 of Acetate-PIM are built on one die of 191.16 x 190.62 um (36,439 um2) with a
notch of 92.99 x 92.88 um in the northeast. Releases 3.0 and 3.1 are a rectangle of 143.964 x
190.62 um (27,442 um2) with the L's height and west edge, for the next appliance die. The SRAM macros have
typical-only views, so the figures that rest on them are estimates.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Tag
     - Sign-off configurations
   * - 1.0
     - eed0ad5
     - ``v1.0``
     - ``acetate_pim``
   * - 1.1
     - 6e77610
     - ``v1.1``
     - ``acetate_pim_eco1``
   * - 2.0
     - 3a10f1f
     - ``v2.0``
     - ``acetate_pim_fast``
   * - 2.1
     - 79081c7
     - ``v2.1``
     - ``acetate_pim_spare``, ``acetate_pim_spare_1000``
   * - 2.2
     - e9bb9a0
     - ``v2.2``
     - ``acetate_pim_eco2``, ``acetate_pim_eco2_1000``
   * - 2.3
     - c4d9b03 (release runs at 52d50cf)
     - ``v2.3``
     - ``acetate_pim_power``, ``acetate_pim_power_1000``
   * - 3.0
     - 968a43f (release runs at 960df22)
     - ``v3.0``
     - ``acetate_pim_rect``, ``acetate_pim_rect_1000`` (left the head)
   * - 3.1
     - not yet released
     -
     - ``acetate_pim_rect``, ``acetate_pim_rect_1000``


Targets and measured results to release 2.2
============================================

Release 2.2's figures come from the whole sign-off runs of both bins with ``--record`` at 9c157cf
(1.2 GHz) and 2503102 (1.0 GHz), on the layout that ``make eco2-layout`` builds from commit 138262f
on (final DEF 13c4e223...), and our scripts on it (``runs/eco2_metal.rst``). Release 2.1's figures
come from the whole sign-off runs of both bins on the layout of commit 2436b5a
(``runs/spare_base.rst``, ``runs/release_2_1.rst``) and our scripts on it. Release 2.0's come from
the grade's whole sign-off run with ``--record`` at commit 8f6ff8c (``runs/fast_layout.rst``) and
our scripts on the same layout. Release 1.1's come from the whole sign-off run of ECO 1 at commit
5922093 (``runs/eco1_status.rst``). The starting utilization of each release was measured by our
utilization script on its floorplan database (stage ``2_macros``) in release 3.0's working tree.
Earlier versions of this table gave release 1.0's 52.0 % for every release.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit (1.x / 2.0)
     - Release 1.1 (1.0 GHz)
     - Release 2.0 (1.2 GHz)
     - Release 2.1 at 1.2 GHz / 1.0 GHz
     - Release 2.2 at 1.2 GHz / 1.0 GHz
     - Source
   * - Setup at SS, full rate
     - 0 ps or more
     - +111.0 ps
     - +79.4 ps
     - +51.3 / +151.1 ps
     - +51.3 / +149.3 ps
     - sign-off
   * - Setup at SS, reduced rate and shift
     - 0 ps or more
     - +347.1 ps
     - +260.5 ps
     - +271.7 / +350.1 ps
     - +271.7 / +350.1 ps
     - sign-off
   * - Hold at FF and SS, every mode
     - 0 ps or more
     - +3.8 ps (FF, shift)
     - +5.7 ps (FF)
     - +3.9 / +3.9 ps (FF, shift, an ingress input)
     - +4.8 / +4.8 ps (FF, shift, the same ingress input)
     - sign-off
   * - Core skew, both rate modes
     - 80 ps
     - 39.3 ps
     - 29.9 ps
     - 24.6 ps (both bins)
     - 24.6 ps (both bins)
     - ``scripts/clock_tree_check.py``
   * - Insertion from clk_hi / clk_lo, mux included
     - 350 ps
     - 304.3 / 303.0 ps
     - 297.4 / 294.2 ps
     - 299.1 / 295.3 ps (both bins)
     - 299.1 / 295.3 ps (both bins)
     - ``scripts/clock_tree_check.py``
   * - Macro clock pins at SS, full rate
     - 350 ps and no later than the registers' mean (from release 2.3)
     -
     -
     -
     - 213 to 277 ps, mean 282.6 ps (both bins)
     - ``scripts/clock_tree_check.py`` (``runs/power_die.rst``)
   * - SLVT share of cells
     - 25 %
     - 1.22 %
     - 5.76 %
     - 4.94 % of functional cells (4.78 % with the spares)
     - 4.94 % of functional cells (4.78 % with the spares)
     - ``scripts/slvt_share.py``
   * - Utilization over the L
     - 52 % at the start
     - 52.0 % start, 57.9 % routed
     - 52.1 % start, 59.4 % routed
     - 52.1 % start, 59.9 % routed
     - 52.1 % start, 59.9 % routed
     - ``scripts/utilization.py``, the start on each release's floorplan database (release 1.1 and
       2.2 on those of 1.0 and 2.1)
   * - Die bounding box
     - 36,550 um2
     - 36,439 um2
     - 36,439 um2
     - 36,439 um2
     - 36,439 um2
     - sign-off goal
   * - Static IR drop per rail
     - 3 %
     - 0.62 %
     - 0.59 %
     - 0.90 / 0.75 %
     - 0.90 / 0.75 %
     - sign-off (estimate, fed at the M7 pins)
   * - Throughput
     - 3.0 core cycles per packet
     - 3.0 (333 Mpps)
     - 3.0 (400 Mpps)
     - 3.0 (400 / 333 Mpps)
     - 3.0 (400 / 333 Mpps)
     - sign-off's bench, workload run
   * - Switchover: shortest core clock pulse
     - 500 / 416.7 ps
     - 500 ps both ways
     - 417 ps both ways, 544 of 544 and 48 of 48 records
     - release 2.0's RTL and runs
     - release 2.0's runs (the clock mux is unchanged)
     - switchover run (``make fast-switchover`` for 2.0)
   * - Forwarded clocks minus register mean, SS
     -
     - -26.2 / -16.1 ps
     - -3.9 / +9.3 ps
     - +13.4 / +3.3 ps (both bins)
     - release 2.1's tree, not measured again
     - ``make forwarded-clocks``, ``make fast-forwarded-clocks``, ``make spare-forwarded-clocks``
   * - Translation address to digest-table hit
     - 7 cycles
     - 7
     - 7
     - 7
     - 7
     - RTL assertion, every bench run
   * - Placed cells
     - about 50,000
     - 44,008
     - 47,723
     - 48,487 (46,975 functional and 1,512 spare)
     - 48,487 (46,983 functional, 8 of them used spares, and 1,504 free spares)
     - sign-off, and ``scripts/slvt_share.py`` for the split
   * - Spare cells: clusters, reach of each type
     - 15 um reach
     - none
     - none
     - 84 clusters, 14.61 to 14.88 um
     - 8 used. Reach of the rest is 14.61 to 14.88 um, but AND2 29.40, OR2 29.35 and OAI21
       22.82 um at clusters c032 and c033
     - ``scripts/spare_check.py``
   * - Pins against release 1.1's
     -
     -
     - 124 moved 0.19 to 1.47 um
     - 0 changes
     - 0 changes
     - sign-off's ``[frozen]`` check, ``make spare-lef-pins``
   * - DRC, LVS, router violations
     - none
     - none
     - none
     - none
     - none
     - sign-off
   * - Power, workload in ``full``
     -
     - 46.3 mW (41.8 mW macros)
     - 55.7 mW (50.0 mW macros)
     - 56.5 / 47.3 mW (50.0 / 41.8 mW macros)
     - 56.5 / 47.3 mW (50.0 / 41.8 mW macros)
     - sign-off (estimate)
   * - Mutants, all / control
     - 85 % / 70 %
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20, interlock 12 of 12
     - sign-off


Release 1.0
===========

Release 1.0 is commit eed0ad5 (tag ``v1.0``). ``make signoff`` and its release run gave **SIGNOFF
PASS** (``runs/release_1_0.rst``). Its RTL and testbench are locked. ECO 1 changes them only through
the patches in ``eco/``, which make applies to a copy under the build folder.

RTL freeze and ECOs
-------------------

The RTL is frozen at commit 7aef98d (MAX_INNER_OFFSET 144), and ``rtl/`` and
``tb/acetate_pim_tb.sv`` are those of release 1.0, which the specification's lock holds. A change
after the release is a functional ECO. Its patches for ``patch -p1`` are kept in ``eco/``, applied
by make to a copy under the build folder, then synthesized and copied into the released routed
database by a scripted stage (``eco1.mk``, ``flow/eco1.tcl``). ECO 1's patches and its record are
``eco/eco1_rtl.patch``, ``eco/eco1_tb.patch`` and ``runs/eco1_status.rst``.

Verification
------------

The reference model (``model/``) writes the vector cases in ``tests/cases/``. The testbench
(``tb/acetate_pim_tb.sv``, patched by ``eco/eco1_tb.patch`` for release 1.1) has eleven runs, listed
in ``design.json`` and ``eco/design.json``, which take about 2.5 s together in two-state simulation.

Our own checks are:

- the four-state check after reset on the RTL and on the synthesized and routed netlists
  (``tests/xprop/``),
- the scan shift through all sixteen chains of the routed netlist with the functional clocks
  toggling and parked (``tests/scan/``),
- the unit benches of the clock mux, the host side, the front end and the back end
  (``tests/unit/``).

Clock switchover test
~~~~~~~~~~~~~~~~~~~~~

``make switchover`` runs the testbench's ``+test=switchover`` run in four-state simulation. It sends
the workload while ``clk_sel`` changes both ways every 45 ``clk_hi`` cycles or so, with reversals
whose second edge steps through the phases of the synchronizers and the token handshake. It then
gives 96 ``rst_n`` pulses inside switches and 48 configuration writes that meet a switch's pause. It
traces each core clock edge to the source clock that made it and measures, for each direction, the
shortest high and low pulse and the pause, and it counts the match records against the reference
model by value. It fails on a pulse under 500 ps, a pause over its limit, a wrong
``STATUS.clk_lo_active``, or any record lost, duplicated or unexpected. The last run (commit
d4c4b19) printed::

    switchover: traffic, hi->lo: 119 switches, shortest pulse 0.500 ns high, 0.500 ns low, pause 6.737 to 24.137 ns
    switchover: traffic, lo->hi: 118 switches, shortest pulse 0.500 ns high, 0.500 ns low, pause 5.163 to 5.963 ns
    switchover: traffic, match records: 544 expected, 544 received, 0 lost, 0 duplicated, 0 unexpected
    switchover: resets in a switch, hi->lo: 126 switches, shortest pulse 0.500 ns high, 0.500 ns low, pause 6.737 to 12.537 ns
    switchover: resets in a switch, lo->hi: 126 switches, shortest pulse 0.500 ns high, 0.500 ns low, pause 5.163 to 5.963 ns
    switchover: configuration in a switch, match records: 48 expected, 48 received, 0 lost, 0 duplicated, 0 unexpected

``make bench BENCH_ARGS=+test=NAME`` runs any other run the same way.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make layout eco``
     - release 1.0's routed layout in ``build/flow/``
   * - ``make hold-report``, ``make forwarded-clocks``, ``make integration-tables``
     - the hold paths, forwarded-clock latencies and generated tables of the integration notes

The open items of release 1.0 are listed with release 1.1's.


Release 1.1
===========

Release 1.1 is commit 6e77610 (tag ``v1.1``). It is release 1.0 with ECO 1, after which
``STATUS.clk_lo_active`` reads 0 whenever ``test_mode`` is 1, where the core runs on ``scan_clk``.
ECO 1 is one AND gate in front of the bit's ``hclk`` synchronizer, copied into release 1.0's routed
database with every other cell in place (``runs/eco1_status.rst``). From a fresh clone of 6e77610,
``make signoff`` gave **SIGNOFF PASS** for both releases and ``signoff run
signoff/acetate_pim_eco1.toml --release`` gave **SIGNOFF PASS** (``runs/release_1_1.rst``).

Its routed layout is drawn in ``doc/layout.png``.

Verification
------------

In the whole sign-off run of ECO 1 the bench passes, coverage is 100 % of 698 lines and 255
branches, and the mutants are caught 30 of 30 over all modules and 18 of 20 in control logic, as in
release 1.0. For ECO 1 we also ran:

- every bench run in four states on the patched RTL (``make eco1-bench``),
- the ``testmode`` run in four states on the ECO's routed netlist,
- the chain lengths compared with release 1.0's,
- six mutants of the mask, each caught (``make eco1-mask-mutants``),
- the patched bench's failure on release 1.0's RTL (``make eco1-bench-unpatched``).

Hand-off views
--------------

``make views`` writes the views of release 1.1, from ECO 1's final layout, into ``build/views/``
once ``make eco1`` (or ``make signoff``) has built it, and runs no stage of the flow itself. With
``VIEWS_SOURCE=build/flow`` it writes release 1.0's. The later releases write theirs in the same
form.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``acetate_pim.gds``, ``acetate_pim.sram.txt``
     - merged GDS, and a note that the eight SRAMs are empty cells that the top level must replace
       with the memories' layout
   * - ``acetate_pim.lef``
     - abstract of the L: bounding box as SIZE, every pin on its edge and layer, VDD and VSS on
       their M7 straps, obstructions up to M7 cut to the L so that the notch is open
   * - ``acetate_pim_{full,reduced,shift}_{SS,FF}.lib``
     - timing model of each mode at each corner, with the forwarded clocks ``s_axis_aclk`` and
       ``m_axis_aclk``, derates included
   * - ``acetate_pim.v``, ``acetate_pim_{SS,FF}.spef``
     - routed netlist with scan, parasitics of each corner
   * - ``acetate_pim_{full,reduced,shift}.sdc``
     - constraints of each mode for the top level, assembled from ``constraints/`` with their
       reasons

``make views-check`` reads them back in fresh sessions: LEF against GDS (outline, notch, pins),
ports against the netlist, and each model's port slack against the flat block's, within 2 ps
optimistic and 10 ps pessimistic. ``make views-check-bad`` shows it failing on a moved pin and a
shortened arc. The Acetate-PIM integration notes give the outline, pins, supply, forwarded-clock
latencies, port timing, resets, clock switching and scan for the top level. Nothing under
``build/views/`` is committed.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco1``
     - release 1.1: release 1.0's layout, then ECO 1 on it in ``build/eco1/flow/``
   * - ``make eco1-scripts``, ``make eco1-report``
     - our scripts and the timing reports on ECO 1's layout
   * - ``make views``
     - hand-off views of release 1.1 in ``build/views/``: GDS, abstract LEF, timing models of each
       mode at SS and FF, netlist, SPEF, top-level SDC of each mode (``runs/views.rst``)
   * - ``make views-check``
     - reads the views back against each other and the flat block

Open items of releases 1.0 and 1.1
----------------------------------

- The SRAM macros have typical-only timing and power views and no GDS in the kit, so every figure
  that rests on them (SRAM paths, power, IR drop) is an estimate, and DRC and LVS treat them as
  black boxes. The hand-off GDS holds them as empty cells.
- IR drop is fed at the block's M7 pin shapes. The appliance's bump map is not known here.
- Placed cells are 44,007 against the specification's 50,000, the most that MAX_INNER_OFFSET
  allows (``runs/trial_synthesis.rst``).
- The ingress inputs hold at FF by 3.9 to 7 ps only, because their hold budget is 0 ps from the
  mean clock arrival (``runs/outline_52.rst``). The capture block's own clock-to-output delay is
  their real margin.
- Two control mutants survive: the snapshot crossing's acknowledge one core edge early, and an
  early ``lo_take`` in the clock mux. The testbench notes give why neither changes anything that
  the specification defines at a port or register. The first only ends a counter read up to one
  host cycle sooner, within the specified bound. The second shows only with an ``rst_n`` pulse of
  four ``clk_lo`` cycles or fewer or with ``clk_hi`` stopped, which the specification does not
  allow.
- Release 1.0 only (closed by ECO 1 in release 1.1): its ``testmode`` run fails in four-state
  simulation (``make bench BENCH_ARGS=+test=testmode``), because ``STATUS.clk_lo_active`` reads X
  while ``clk_lo`` has not run since power-up. Release 1.1's ``testmode`` run passes in four states
  on the patched RTL and on the routed netlist.
- Release 1.0 only: its bench would pass a ``STATUS.clk_lo_active`` held at 1 in functional mode,
  since no run read the bit with ``clk_sel`` at 0. Release 1.1's bench checks the bit after every
  power-up and catches that mutant (``runs/eco1_status.rst``).
- Sign-off's equivalence checks, and our own, compare with ``scan_en`` and ``test_mode`` at 0, so
  ECO 1's mask is shown in test mode by simulation only, not proved.
- ECO 1's repair rounds use a guard of 2 ps rather than the release's 5 ps, so that a 0.3 ps move
  of the port reference register adds no hold buffers (``runs/eco1_status.rst``).
- A clock-mux bench with synchronizers that resolve a cycle late showed that an ``rst_n`` pulse far
  shorter than the specified minimum during a switch can turn both gates on. The specification
  therefore requires every ``rst_n`` pulse to meet its minimum length.
- The hand-off timing models leave out the path-delay bounds from ``clk_sel``, ``rst_n`` and
  ``hresetn`` to the synchronizers inside the block, so the top level must time those three ports
  flat (``runs/views.rst``).


Release 2.0
===========

Release 2.0 is the 1.2 GHz grade of release 1.1's function: the same locked RTL and testbench with
ECO 1's patches, on a layout of its own, with every clock 1.2 times as fast (``clk_hi`` 0.8333 ns,
``clk_lo`` 1.3333 ns, ``hclk`` 3.3333 ns, ``scan_clk`` 8.3333 ns) under its own locked limits
(``signoff/acetate_pim_fast.toml``). It was closed by implementation only: synthesis at the grade's
constraints with LVT registers, SLVT logic where repair needs it, and the same floorplan, macros,
pin sides and pin order (``runs/fast_baseline.rst``, ``runs/fast_layout.rst``). Its commit is
3a10f1f (tag ``v2.0``).

From a fresh clone of 3a10f1f beside the specification's locked limits, ``make signoff`` gave
**SIGNOFF PASS** for all three configurations (``acetate_pim`` 29 passed, ``acetate_pim_eco1`` 30
passed, ``acetate_pim_fast`` 29 passed, lock, goals and record included) with our scripts passing
on all three layouts. ``signoff run signoff/acetate_pim_fast.toml --release`` gave **SIGNOFF PASS**
(29 passed, nothing open), and ``make fast-views`` and ``make fast-views-check`` built and read back
the grade's views (``runs/release_2_0.rst``). CI (``.ci/run``, 24 steps) passed in 11 min 22 s.
Later commits change only documents, run records and the README.

The grade's changes to the flow leave releases 1.0 and 1.1 as they were. Their final DEFs kept their
MD5 (954353fd... and 2b3b704e...) before and after (``runs/fast_layout.rst``). The merged GDS is
now written without time stamps, so two builds of one DEF give the same bytes
(``runs/release_2_0.rst``). The GDS of releases 1.0 and 1.1 therefore differ from their tagged
builds in those fields alone.

Its routed layout is drawn in ``doc/layout_fast.png``.

Verification
------------

For release 2.0 (``make fast-scripts``) we ran the scan shift through all sixteen chains and the
four-state check after reset on the grade's routed netlist with every clock at the grade's period,
the switchover run at ``+period_ns=0.8333``, and sign-off's bench, coverage and mutants at that
period.

``make fast-views`` writes release 2.0's hand-off views, at the grade's periods and from its
constraints, into ``build/fast/views/`` in the same form as release 1.1's.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make fast-layout``
     - release 2.0: the grade's synthesis and layout to GDS with its ECO rounds, in
       ``build/fast/flow/``
   * - ``make fast-baseline``
     - release 1.1's layout timed under the grade's constraints, with the failing paths sorted into
       classes
   * - ``make fast-scripts``, ``make fast-report``
     - our scripts and the timing reports on the grade's layout
   * - ``make fast-views``, ``make fast-views-check``
     - the grade's hand-off views in ``build/fast/views/``, read back

Open items
----------

- Hold at FF is +5.7 ps at worst, on a scan path between two match entries, and the ingress
  inputs, whose hold budget is 0 ps, stay a few ps above 0 as in release 1.x (5 to 7 ps in the
  flow's reports). The grade's LVT registers have shorter clock-to-output delays than release
  1.x's RVT ones, which its hold buffers make up.
- Setup at SS keeps +79.4 ps. The closest paths are the translation lookup's and the normalizer's
  into the digest, which the baseline showed to be logic- and register-bound
  (``runs/fast_baseline.rst``).
- 124 of the south edge's pins sit 0.19 to 1.47 um west of release 1.1's, with the same order,
  sides and layers. The west and notch pins are where release 1.1 has them. (An earlier version of
  this list said "up to about 0.7 um". That was the shift of the register centre that the pin stage
  centres the south groups on, not of the pins. Release 2.1 puts every pin back.)
- The switchover figures come from RTL simulation, where each pulse is exactly half the period.
  The routed clock mux's pulse widths are held by sign-off's pulse-width check (at least +341 ps of
  slack at SS).
- The grade shares release 1.1's items (SRAM estimates, IR drop at the M7 pins, the two surviving
  control mutants, the test-mode mask shown by simulation only, the timing models' missing
  path-delay bounds), and its placed cells, 47,723, are below the specification's 50,000.


Release 2.1
===========

Release 2.1 is the ECO-ready base and one die for both speed bins. It has release 2.0's function
(the locked RTL and testbench with ECO 1's patches, the grade's synthesis netlist, constraints and
Vt plan) on a new layout of the same floorplan that holds 84 clusters of spare cells (1,512 cells:
gates, scan flops and tie cells, LVT, inputs tied low, named ``spare_*``), so that the next fix can
be made in metal and via layers only. Every pin has release 1.1's layer and shape, from a pin list
generated from release 1.1's final DEF, so the top level keeps the abstract it holds. The one DEF
and GDS are signed off twice: as ``acetate_pim_spare`` under the grade's locked limits at 1.2 GHz
and as ``acetate_pim_spare_1000`` under release 1.x's at 1.0 GHz, both with a ``[frozen]`` table
that keeps ports, pins, pin order and outline against release 1.1's final DEF (the specification,
section "ECO-ready base (release 2.1)", and ``runs/spare_base.rst``). Its commit is 79081c7 (tag
``v2.1``).

From a fresh clone of 79081c7 beside the specification's locked limits, ``make signoff`` gave
**SIGNOFF PASS** for all five configurations (``acetate_pim`` 29 passed, ``acetate_pim_eco1`` 30,
``acetate_pim_fast`` 29, ``acetate_pim_spare`` 30, ``acetate_pim_spare_1000`` 30, lock, goals and
record included, frozen 4 of 4 in both bins) with our scripts passing on all four layouts. ``signoff
run ... --release`` gave **SIGNOFF PASS** for both bins (nothing open), and both bins' views were
built and read back, their LEF's pins equal to release 1.1's (``runs/release_2_1.rst``). CI
(``.ci/run``, 33 steps) passed in 18 min 47 s, measured beside ``make signoff``. Later commits
change only documents, run records and the README.

Release 2.1's changes to the flow files common to all releases leave releases 1.0, 1.1 and 2.0 as
they were. Their final DEFs kept their MD5 (954353fd..., 2b3b704e... and f949fede...) when rebuilt
after the changes (``runs/spare_base.rst``).

Pictures
--------

``doc/layout_spare.png`` shows the routed layout of release 2.1 (``make layout-picture
FLOW_DIR=build/spare/flow FLOW_STAGES=0``, commit 2436b5a's layout). The 84 spare clusters over the
floorplan are drawn in ``doc/spare_map.svg`` (``make spare-map``).

Hand-off views
--------------

``make spare-views`` writes release 2.1's views into ``build/spare/views/bin_1200/`` and
``bin_1000/``, each bin's models and constraints at its periods. The GDS, LEF, netlist and SPEF of
the two folders are equal byte for byte, and the LEF's pins equal release 1.1's (``make
spare-lef-pins``).

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make spare-layout``
     - release 2.1: the grade's netlist, release 1.1's pins, the spare stage, every stage to GDS with
       its ECO rounds and the spare check after each, in ``build/spare/flow/``
   * - ``make spare-scripts``, ``make spare-report``, ``make spare-slack``, ``make
       spare-forwarded-clocks``
     - our scripts on release 2.1's layout in both bins, its timing reports and forwarded clocks
   * - ``make spare-views``, ``make spare-views-check``, ``make spare-lef-pins``
     - release 2.1's hand-off views of both bins in ``build/spare/views/``, read back, and its LEF's
       pins against release 1.1's
   * - ``make spare-pin-list``
     - writes the pin list again from release 1.1's final DEF (``spare-pin-list-check`` compares)

Open items
----------

- The spares cost the full-rate path 28 ps of setup slack at 1.2 GHz (+51.3 ps against release
  2.0's +79.4 ps). The fixed clusters take sites among the logic, which global route read as 21 ps
  where release 2.0 had 71. Hold at FF is +3.9 ps at worst, on an ingress input whose hold budget
  is 0 ps, as in release 1.x.
- The plan needs 84 clusters and 1,512 cells, not the review's estimate of about 60 and 1,000. The
  grid leaves the die's edges, the macros' sides and the strip beside the notch up to 22 um from a
  spare, and 42 fill clusters cover them. Reach is measured to the cells' centres from the free
  sites outside the macros' halos. A cell in a 3 um halo can be up to 3 um further.
- The forwarded clocks leave 13.4 ps (``s_axis_aclk``) and 3.3 ps (``m_axis_aclk``) after the mean
  register edge at SS. Release 2.0's tolerance setting moves only early branches.
- No metal-only change was made or tried on release 2.1. The spares' use rests on their ties,
  clocks and places, which our spare check holds, not on a routed ECO.
- The 168 spare flops are scan flops on no chain. The scan figures count them apart.
- Release 2.0's items hold for it too, except the moved south-edge pins.


Release 2.2
===========

Release 2.2 is release 2.1's die with a metal-only fix, ECO 2. The block keeps packets off the
translation table while the host clears it. From the core edge that takes a clear of the table until
a clear finishes, also across a core reset in mid-clear, every packet is handled as with ``nat_en``
at 0, and ``ID`` reads 0x5049_4D02. Its commit is e9bb9a0 (tag ``v2.2``).

The fix is eight of release 2.1's spare cells (three OR2, two AND2, an OAI21, an INV and a spare
flop for the bit ``clear_open``), connected on release 2.1's routed database. The 18 touched nets
are routed on M2 to M5 with every other net's wiring held, so no cell is added, removed, moved or
resized, fill included, and M1, M6, M7, V5, V6 and above are unchanged (layers changed: M2 to M5 and
V1 to V4). The function is release 2.1's sources with ECO 1's patches and then
``eco/eco2_rtl.patch`` and ``eco/eco2_tb.patch`` (the specification, section "Metal-only ECO 2
(release 2.2)", and ``runs/eco2_metal.rst``).

One netlist, DEF and GDS are signed off as ``acetate_pim_eco2`` under the grade's locked limits at
1.2 GHz and as ``acetate_pim_eco2_1000`` under release 1.x's at 1.0 GHz, both with ``[frozen] keep
= ["ports", "base_layers", "pins", "pin_order", "outline"]`` and ``layers = ["M6", "M7", "V5",
"V6"]`` against release 2.1's final DEF. In the working tree, the whole sign-off runs with
``--record`` gave **SIGNOFF PASS** for both bins (``acetate_pim_eco2`` 29 passed at 9c157cf,
``acetate_pim_eco2_1000`` 29 passed at 2503102, frozen 9 of 9, equivalence 6 of 6 with the patched
synthesis), and our scripts passed on the ECO's layout in both bins (``runs/eco2_metal.rst``).

From a fresh clone of e9bb9a0 beside the specification's locked limits, ``make signoff`` gave
**SIGNOFF PASS** for all seven configurations (``acetate_pim`` 29 passed, ``acetate_pim_eco1`` 30,
``acetate_pim_fast`` 29, ``acetate_pim_spare`` 30, ``acetate_pim_spare_1000`` 30,
``acetate_pim_eco2`` 30, ``acetate_pim_eco2_1000`` 30, lock, goals and record included, frozen 9 of
9 in both bins of 2.2) with our scripts passing on all five layouts. Releases 1.0, 1.1, 2.0 and 2.1
rebuilt to the same final DEFs (954353fd..., 2b3b704e..., f949fede..., c14ef24f...), and both bins'
views were built and read back, their LEF's pins equal to release 1.1's (``runs/release_2_2.rst``).
CI (``.ci/run``, 36 steps in four lanes) passed in 14 min 14 s, measured beside ``make signoff``.
``signoff run ... --release`` gave **SIGNOFF PASS** for both bins (30 passed each, nothing open).
Later commits change only documents, run records and the README.

Release 2.2 is the same die as release 2.1. The 18 nets that its ECO changes on M2 to M5 are drawn
alone among the cells in ``doc/eco2_wiring.png`` (``make eco2-picture``, commit 138262f's layout).

Verification
------------

For ECO 2 we added a twelfth run, ``+test=natclear``, beside the contention run. It sends translated
pairs through a clear under traffic, a core reset in mid-clear, a later clear, a refused and two
rejected clears. We also ran:

- every run in four states on the patched RTL at both bins' periods (``make eco2-bench``, ``make
  eco2-bench-1000``),
- the patched bench's failure on release 2.1's sources (``make eco2-bench-unpatched``),
- twelve mutants of the interlock, each caught (``make eco2-interlock-mutants``),
- the patched four-state and host unit benches,
- on the ECO's routed netlist in both bins, the scan shift, the four-state check and the natclear
  run (``make eco2-scripts``).

In the whole sign-off runs of ECO 2 coverage is 100 % of 701 lines and 257 branches, and the
mutants are caught 30 of 30 and 18 of 20.

Hand-off views
--------------

``make eco2-views`` writes release 2.2's views the same way as release 2.1's, into
``build/eco2/views/bin_1200/`` and ``bin_1000/``.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco2-layout``
     - release 2.2: ECO 2 on release 2.1's routed database (connect, route of the touched nets with
       every other net held, splice, final files and GDS) in ``build/eco2/flow/``
   * - ``make eco2-scripts``, ``make eco2-slack``, ``make eco2-paths``, ``make eco2-layers``
     - our scripts on release 2.2's layout in both bins, its timing reports, the paths through the
       ECO before and after, and the layers that changed against release 2.1
   * - ``make eco2-bench``, ``make eco2-bench-1000``, ``make eco2-bench-unpatched``, ``make
       eco2-interlock-mutants``, ``make eco2-xprop-src``, ``make eco2-unit``
     - every run of the patched bench in four states at each bin's periods, its failure on release
       2.1's sources, the interlock's mutants, and the patched four-state and host unit benches
   * - ``make eco2-map``, ``make eco2-map-check``
     - writes the spare map again from the ECO's cells and release 2.1's final DEF, or compares it
       with the committed one
   * - ``make eco2-views``, ``make eco2-views-check``, ``make eco2-lef-pins``
     - release 2.2's hand-off views of both bins in ``build/eco2/views/``, read back, and its LEF's
       pins against release 1.1's

Open items
----------

- The interlock's path from ``cmd_busy`` through the spares in clusters c033 and c028 to the
  translation stage keeps +107.0 ps of setup at 1.2 GHz (SS, ``full``), against +226.3 ps for the
  ``nat_en`` path that it replaces. Most of the 119 ps is the 55 um of wire between the clusters.
  It is not the worst path.
- The ``clear_open`` flop is a spare flop outside the scan chains, so scan neither loads nor
  observes it, and a fault in the three gates before it or in its output is not tested by the
  chains.
- The spares left near the register file and the command logic reach less far: AND2 29.40 um,
  OR2 29.35 um and OAI21 22.82 um at worst, over the base's 15 um, around clusters c032 and c033.
- ``clear_open`` has no reset and is undefined until the first clear finishes. The power-up rule
  covers it, and four-state simulation shows it unknown until then. A core reset after the last
  set is written but before the clear finishes leaves the interlock on with the table already
  clear. The driver's retry after result 1 ends it.
- The natclear run covers full rate only, not ``clk_lo`` or test mode. Its "must not translate"
  window starts at the CMD write, and a window 8 core cycles earlier also passes, so an interlock
  late by a few core edges would not be caught.
- Hold at FF is +4.8 ps at worst in both bins, on the ingress input ``s_axis_tdata[248]`` that
  gave release 2.1's +3.9 ps, and the 1.0 GHz bin's full-rate setup reads +149.3 ps against
  +151.1 ps, on the input ``m_axis_tready``. Both are port paths, which sign-off times from the
  register nearest the mean clock arrival. We did not trace what moved them.
- The reference model still gives ``ID`` as revision 1. The bench compares a read of the ID word
  with its own value, so no case file changed.
- Until 9c157cf our bench target ignored the simulator's exit code, so a failed assertion of the
  design passed a run whose last line read ``BENCH PASS``. Every run of ECO 1's and ECO 2's benches
  passes with the fix. Sign-off's own bench check was not affected.
- Release 2.1's items hold for it too, except that a metal-only change has now been made.

Release 2.3
===========

Release 2.3 is a low-power die with release 2.2's function, ``ID`` 0x5049_4D02 included, on
release 2.1's floorplan, macro places, power grid, pin list, spare plan, constraints and Vt plan.
Each SRAM wrapper clocks its macro through a drive-4 clock gate enabled by the macro's ``ce`` and
opened by ``test_en``, and the clock tree stage hangs each gate, swapped to SLVT, on the macro's
branch with the macro pin on the gate's output. ECO 2's interlock is RTL here, so ``clear_open``
is an ordinary flop on a scan chain. The sources are release 2.2's with ``power/power_rtl.patch``
(the specification, section "Low-power die (release 2.3)", and ``runs/power_die.rst``).

One netlist, DEF and GDS are signed off as ``acetate_pim_power`` under the grade's locked limits
at 1.2 GHz and as ``acetate_pim_power_1000`` under release 1.x's at 1.0 GHz, both with ``[frozen]
keep = ["ports", "pins", "pin_order", "outline"]`` against release 2.2's final DEF. Release 2.2's
benches run on it unchanged, except that the natclear run was tightened in ECO 2's bench patch
and a second natclear run at reduced rate took the place of a cases run that was merged into
another, since a design file allows at most twelve runs.

In the fresh clone of 52d50cf both bins gave SIGNOFF PASS with ``--release`` (30 passed each, nothing open), power 32.08 mW at 1.2 GHz and 26.93 mW at 1.0 GHz (``runs/release_2_3.rst``).

Open items
----------

- Power, IR drop and the SRAM paths rest on the macros' typical-only views and the limits'
  fixed ``macro_mw`` (23.04 mW at 1.2 GHz, 19.2 mW at 1.0 GHz). The macros' clock-pin part follows
  how often the workload accesses them: 1.64 mW at 1.2 GHz in this workload, about 10.8 mW at line
  rate.
- The worst hold is +4.9 ps at FF, into ``wd_in[21]`` of a translated-digest macro, and rests on
  the macros' typical view.
- Seven of release 2.2's 52 sign-off mutants, all caught there, were not drawn for release 2.3 and
  were not run on it. The 45 drawn for both have the same verdicts.
- Core skew rose from 24.6 to 37.9 ps with the new tree (limit 80 ps). The forwarded clocks were
  not measured in this release. Measured since on its final layout (``make
  power-forwarded-clocks``), ``s_axis_aclk`` leaves 2.1 ps after the registers' mean at SS and
  ``m_axis_aclk`` 9.8 ps before it (the integration notes, section "Forwarded clocks of releases
  2.3 and 3.0").
- No LVT to RVT swap and no further clock gate was taken (the specification gives the reasons).
- Release 2.2's items that concern the spares, the interlock's path through them and the
  ``clear_open`` flop off the chains do not apply to this die. The items shared with earlier
  releases hold.


Release 3.0
===========

Release 3.0 is the rectangular die: release 2.3's function (``ID`` 0x5049_4D02), patched sources
and synthesis netlist on a rectangle of 143.964 x 190.62 um (27,442.4 um2), for the next appliance
die, whose flow-export blocks stand in a column of their own. The rectangle keeps the L's height
and west edge, so the ingress pins and the capture block's wiring are release 1.1's. The eight
macros stand in one band along the north edge, the match output leaves by the east edge, and the
south edge keeps release 1.1's order, centred on the rectangle's registers (the specification,
section "Rectangular die (release 3.0)", and ``runs/rect_die.rst``). Releases 2.2 and 2.3 stay the
L of the current appliance.

One netlist, DEF and GDS are signed off as ``acetate_pim_rect`` at 1.2 GHz and as
``acetate_pim_rect_1000`` at 1.0 GHz, under locked limits of their own with a die goal of
27,450 um2, both with ``[frozen] keep = ["ports", "pins", "pin_order"]`` against release 2.3's
final DEF except the match-output and south-edge ports, and with ``power_mw`` goals of 46.0 and
38.5 mW.

Status: released. From a fresh clone of 960df22 beside the specification's locked limits,
``make signoff`` rebuilt every release to its recorded checksums, and all eleven configurations gave SIGNOFF PASS (326 min 25 s; release 3.0's two with ``--release``, 30 passed each, nothing open)
(``runs/release_3_0.rst``). The views and their read-back passed in that clone in both bins.

Verification
------------

On the rectangle's layout, in both bins wherever a check depends on the bin:

- our clock check with every macro pin judged against 350 ps and the registers' mean, the SLVT
  share and the utilization over the rectangle,
- the spare check after every stage, the scan shift through all sixteen chains, the four-state
  check after reset, and both natclear runs on the routed netlist at each bin's period,
- the floorplan check on the spare stage's DEF and its failure with one ingress pin moved 0.5 um,
- the hand-off views read back, and the LEF's ingress pins against release 1.1's, with its failing
  case.

In both sign-off runs the bench passes, coverage is 100 % of 701 lines and 257 branches, and the
mutants are caught 30 of 30 and 18 of 20.

Targets and results
~~~~~~~~~~~~~~~~~~~

Release 3.0's figures, as the README gave them while it was the current release: the whole
sign-off runs of ``acetate_pim_rect`` and ``acetate_pim_rect_1000`` with ``--release`` in release
3.0's fresh-clone ``make signoff`` at 960df22 (``runs/release_3_0.rst``), and our scripts on that
layout (``runs/rect_die.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target (limit)
     - Release 3.0 at 1.2 GHz
     - Release 3.0 at 1.0 GHz
   * - Setup at SS, full rate (0 ps or more)
     - +47.1 ps
     - +125.5 ps
   * - Setup at SS, reduced rate and shift (0 ps or more)
     - +272.2 ps
     - +350.6 ps
   * - Hold at FF and SS, every mode (0 ps or more)
     - +5.7 ps (FF, shift, an ingress input)
     - +5.7 ps (FF, shift, an ingress input)
   * - Core skew, both rate modes (80 ps)
     - 25.2 ps
     - 25.2 ps
   * - Insertion from clk_hi / clk_lo, mux included (350 ps)
     - 323.3 / 321.3 ps
     - 323.3 / 321.3 ps
   * - Macro clock pins at SS, full rate (350 ps and no later than the registers' mean)
     - 218 to 293 ps (mean 308.7)
     - as at 1.2 GHz
   * - SLVT share of cells (25 %)
     - 7.06 % of functional cells
     - 7.06 % of functional cells
   * - Utilization over the outline (52 % at the start)
     - 52.2 % start, 59.9 % routed
     - 52.2 % start, 59.9 % routed
   * - Die area (release 3.0: 27,450 um2; the L's bounding box: 36,550 um2)
     - 27,442 um2
     - 27,442 um2
   * - Static IR drop per rail (3 %)
     - 0.42 %
     - 0.35 %
   * - Throughput (3.0 core cycles per packet)
     - 3.0 (400 Mpps)
     - 3.0 (333 Mpps)
   * - Switchover: shortest core clock pulse (500 ps at 1.0 GHz, 416.7 ps at 1.2 GHz)
     - release 2.0's runs (clock mux unchanged)
     - release 2.0's runs (clock mux unchanged)
   * - Forwarded clocks minus register mean, SS (no limit)
     - -67.4 / -40.9 ps
     - -67.4 / -40.9 ps
   * - Translation address to digest-table hit (7 cycles)
     - 7
     - 7
   * - Placed cells (about 50,000)
     - 47,626, of which 1,242 free spares
     - 47,626, of which 1,242 free spares
   * - Spare cell reach (15 um)
     - 14.61 to 14.88 um
     - as at 1.2 GHz
   * - Pins against release 1.1's (no limit)
     - ingress 0 changes, match output and south edge moved
     - as at 1.2 GHz
   * - DRC, LVS, router violations (none)
     - none
     - none
   * - Total power in the workload, mode ``full``
     - 31.7 mW (25.7 mW macros)
     - 26.6 mW (21.6 mW macros)
   * - Power goal, sign-off's ``power_mw`` (46.0 mW at 1.2 GHz, 38.5 mW at 1.0 GHz)
     - goal line passes
     - goal line passes
   * - Mutants, all / control (85 % / 70 %)
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20

Hand-off views
--------------

``make rect-views`` writes both bins' views into ``build/rect/views/bin_1200/`` and ``bin_1000/``
in release 2.3's form. The LEF is a rectangle with 811 signal pins and 13 M7 straps per supply
net.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make rect-layout``
     - release 3.0: release 2.3's netlist on the rectangle, the spare stage, every stage to GDS with
       its ECO rounds and the spare check after each, in ``build/rect/flow/``
   * - ``make rect-report``, ``make rect-scripts``
     - the timing, clock, SLVT and utilization reports in both bins, and our scripts on the
       layout in both bins
   * - ``make rect-views``, ``make rect-views-check``, ``make rect-lef-pins``
     - release 3.0's hand-off views of both bins in ``build/rect/views/``, read back, and the
       LEF's ingress pins against release 1.1's (``make rect-lef-pins-bad`` shows it failing)
   * - ``make rect-check-floorplan``
     - the floorplan, scan and spare check on the spare stage's DEF (``make
       rect-check-floorplan-bad`` shows it failing on a moved ingress pin)
   * - ``make rect-forwarded-clocks``, ``make power-forwarded-clocks``, ``make
       rect-integration-tables``
     - the forwarded clocks of releases 3.0 and 2.3 in both bins, and the rectangle's
       integration tables
   * - ``make signoff``
     - every layout and all eleven whole sign-off runs from a clean checkout, with our scripts on
       each layout. A run cut short resumes when ``make signoff`` is run again in the same clone:
       each step is keyed on the content of its inputs and reused if it passed.
   * - ``make signoff-current``
     - the same for the six configurations of releases 2.2, 2.3 and 3.0

Open items
----------

- CI was not run in the release's clone (the machine was busy with ``make signoff``).
- Hold inside the block is +5.7 ps at FF; flat timing at a top level may read it a few ps worse
  (reasoned, not measured).
- The start is 52.2 %, not the plan's 52.0 %: the locked die goal caps the width at 2,626 sites.
- The forwarded clocks of the first layout leave 67.4 ps (``s_axis_aclk``) and 40.9 ps
  (``m_axis_aclk``) before the registers' mean at SS, against release 2.3's +2.1 and -9.8 ps. The
  top level must close both interfaces with the block's timing models.
- Setup at 1.2 GHz in ``full`` is +47.1 ps at SS against release 2.3's +68.0 ps, on the port path
  from ``m_axis_tready`` through three hold buffers.
- The SLVT share rose from 3.75 to 7.06 % of the functional cells (limit 25 %). The placement
  stage's repair added them (1.97 to 10.10 %, release 2.3 2.33 to 3.02 %); why, was not found.
- CI with the rectangle's steps and an early run of every configuration took 29 min 24 s on an
  otherwise idle machine (fresh clone of a8b3018), over the 20 minutes aimed at.
- Release 2.3's items hold for it too: the SRAM estimates and fixed ``macro_mw``, the hold at the
  macro inputs on typical views, the two surviving control mutants, the test-mode mask shown by
  simulation only, the timing models without the clk_sel, rst_n and hresetn bounds, DRC on part
  of the die (60 of the rectangle's 300 windows) and the switchover figures from RTL simulation.

Release 3.1
===========

Release 3.1 is release 3.0's die laid out again for hand-off, with one RTL mend
(``runs/rect_hand_off.rst``, ``runs/hreset_mend.rst``). The function is release 2.3's (``ID``
0x5049_4D02) but for the hclk reset and the requests below: a transfer whose data phase
``hresetn`` cuts no longer takes effect, and the slave's ``hreadyout`` is high during the internal
reset (interface, AHB-Lite slave). Its sources are release 2.3's with ``rect/hreset_rtl.patch`` and its bench patch, and it
has a netlist of its own. The floorplan, grid, pins and abstract are release 3.0's: the pin
stage's DEF is release 3.0's but for the unplaced cells and nets, and the views' LEF is release
3.0's byte for byte, so a top level that holds release 3.0's abstract takes release 3.1
unchanged. Everything from global placement on is new:

- The command request rises two ``hclk`` edges after the CMD write's last edge, and the
  configuration and snapshot requests one edge after their take, so that an ``hresetn`` fall in a
  write's data phase withdraws them before the core sees them.
- The clock mux's gate clock pins get their tree latency before the tree (``constraints/rect/
  flow.sdc``), so placement repair no longer sizes the design for an enable that ideal clocks
  cannot meet. The SLVT share is 4.79 % of the functional cells (release 3.0: 7.06 %).
- Global placement is routability-driven, and the tree and global-route repairs keep 30 ps of
  setup in hand; setup at SS at 1.2 GHz is +66.3 ps (release 3.0: +47.1 ps).
- The forwarded clocks are checked on the routed database and aligned there with delay cells
  where needed; both are within 20 ps of the registers' mean at SS and FF (release 3.0: 67.4 and
  40.9 ps early at SS).
- The tree stage's hold buffers on the ports' worst setup paths are taken off where the extracted
  layout allows, and the ECO rounds keep 8 ps of hold in our extraction (+6.0 ps in sign-off).
- The top's shares of the ``clk_sel``, ``rst_n`` and ``hresetn`` bounds are ``set_input_delay``
  in sign-off's constraints of every mode of both bins, and in the views' SDCs.

Status: not yet released. Both levels gave SIGNOFF PASS with ``--record`` in the working tree on
the release's layout (final DEF a9c20b3c..., GDS b095155f...), and with ``--release`` in a
fresh-clone ``make signoff`` of f2aad90, which rebuilt that layout byte for byte.

Verification
------------

On the sources: every bench run of both design files, the host unit bench from random states and
from a power-up write, and the four-state check, on the mended RTL. The bench run ``hresetdata``
and the power-up runs fail on release 2.3's sources (``make rect-bench-unpatched``, ``make
rect-unit-unpatched``).

On release 3.1's layout, in both bins wherever a check depends on the bin: our clock check with
every macro pin judged, the SLVT share and utilization; the forwarded clocks at SS and FF in both
rate modes; the spare check, the scan shift through all sixteen chains, the four-state check and
both natclear runs; the views read back with the shares checked in every mode; the LEF against
release 3.0's and its ingress pins against release 1.1's. Each new check was seen to fail once:
the pin-stage gate on a pin moved by 0.5 um, the abstract check on the same LEF change, sign-off's
timing with a share over the bound, and views-check on views without the shares. The last two
ran on the layout before the mend (``runs/rect_hand_off.rst``) and were not run again. The
asynchronous inputs' paths (``make rect-async-paths``) were measured again on the new layout.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make rect-src``, ``make rect-synth``
     - release 3.1's patched sources in ``build/rect/src/`` and its netlist
   * - ``make rect-bench``, ``make rect-bench-1000``, ``make rect-unit``, ``make rect-xprop-src``
     - every bench run in each bin, the host unit bench and the four-state check on the sources
       (``make rect-bench-unpatched`` and ``make rect-unit-unpatched`` show the new runs failing
       on release 2.3's sources)
   * - ``make rect-layout``
     - release 3.1 in ``build/rect/flow/``: every stage to GDS, the forwarded clocks' check and
       alignment, the hold recovery and the ECO rounds
   * - ``make rect-pins-gate``, ``make rect-lef-abstract``
     - the pin stage's DEF and the views' LEF against release 3.0's (``-bad`` variants show them
       failing)
   * - ``make rect-report``, ``make rect-scripts``, ``make rect-forwarded-clocks``, ``make
       rect-async-paths``
     - the reports of both bins, our scripts, the forwarded clocks and the asynchronous inputs'
       paths
   * - ``make rect-views``, ``make rect-views-check``, ``make rect-lef-pins``
     - both bins' views, read back (``make rect-views-async-bad`` shows the shares' check
       failing)
   * - ``make rect-async-bad``
     - sign-off's timing failing with a share over the bound

Open items
----------

- There is no tag yet. A fresh-clone ``make signoff`` of f2aad90 passed every step in 131 min
  21 s, with SIGNOFF PASS at all six levels (the rectangle's with ``--release``), but it was not
  started at the beginning of a session as the release process asks. CI passed in 11 min 39 s
  (38 steps) in a fresh clone of f2aad90 on an otherwise idle machine.
- Hold at FF is +6.0 ps (``shift``, an ingress input); flat timing at a top level was not run.
- Our final report reads a port hold in ``shift`` at FF as +0.9 ps, because its session picks the
  ports' reference register before extraction; the hold report, the ECO check and sign-off do not
  see it.
- Releases 2.2 and 2.3 keep the hclk reset fault, and their tops must let ``hresetn`` fall only
  while no write to the block is in its data phase (integration notes).
- Our report reads setup at SS 9.6 ps below sign-off on the same endpoint, from our own
  extraction (with sign-off's SS parasitics it reads sign-off's figure).
- The layout's constraints give the asynchronous inputs no input delay, so placement and repair
  do not see the shares; the ECO rounds and sign-off do.
- The timing models still hold setup and hold arcs at the three asynchronous pins, which the top
  must not time against.
- The L's lower SLVT share under the same placement artefact is not explained, nor the rise from
  2.67 to 4.79 % with the mend's netlist.
- Release 2.3's items hold for it too: the SRAM estimates and fixed ``macro_mw``, the two
  surviving control mutants, the test-mode mask shown by simulation only, DRC on part of the die
  and the switchover figures from RTL simulation.

Releases that left the head
===========================

From release 3.1 the head builds and signs off the releases in production only: 2.2
(``acetate_pim_eco2``, ``acetate_pim_eco2_1000``), 2.3 (``acetate_pim_power``,
``acetate_pim_power_1000``) and 3.1 (``acetate_pim_rect``, ``acetate_pim_rect_1000``). It still
builds, without a sign-off run, what those levels and our checks read: release 1.0's layout and
ECO 1 with its views (release 1.1's final DEF and LEF are the references of release 2.1's pin
list and of the ``s_axis_*`` pin comparisons), release 2.0's synthesis (release 2.1's netlist)
and release 2.1's layout (ECO 2's base). ``make signoff`` compares each of them with its released
MD5 before a later step reads it. Release 2.0's and 3.0's layouts are not built at the head. The
locked limits of every release stay in ``signoff/``, and the run records stay in ``runs/``.

.. list-table:: Released files (MD5), as recorded in each release's run record and found again in
   release 3.0's fresh-clone ``make signoff`` at 960df22
   :header-rows: 1
   :widths: 8 18 37 37

   * - Release
     - Commit, tag
     - Final DEF
     - GDS
   * - 1.0
     - eed0ad5, ``v1.0``
     - ``build/flow/final.def`` 954353fd241e590c866ab2166b0c7550
     - ``build/flow/final.gds`` ae4eb52db21dda616b33f2f33fa18931
   * - 1.1
     - 6e77610, ``v1.1``
     - ``build/eco1/flow/final.def`` 2b3b704e307e325b00bfc6f9d5a68ff2
     - ``build/eco1/flow/final.gds`` 3f27e5a5231d5cb9d9682b1fa7eeb4ff
   * - 2.0
     - 3a10f1f, ``v2.0``
     - ``build/fast/flow/final.def`` f949fede483e72a88ea214d96feca202
     - ``build/fast/flow/final.gds`` c990c937d7d7e9f88f0b1df4c5950cef
   * - 2.1
     - 79081c7, ``v2.1``
     - ``build/spare/flow/final.def`` c14ef24fc64d382f6473d96a7ebe6196
     - ``build/spare/flow/final.gds`` d900e6cb0319f6bbe077ccf03ecae5c5
   * - 3.0
     - 968a43f, ``v3.0`` (release runs at 960df22)
     - ``build/rect/flow/final.def`` 2dd3c215d75e1b550c455785bbd77f06
     - ``build/rect/flow/final.gds`` d88a992527405a6f1a3754731c4510a9

Release 2.0's synthesis netlist, which release 2.1 signs off too, is
``build/fast/synth/acetate_pim.v`` 27246267dc841c09116de49cc007850f. The GDS sums of releases 1.0
and 1.1 are those of the merge from commit 988220e on, which writes the GDSII time fields as
zeros. Their own commits predate it, so a GDS built there differs in those fields from run to run,
and only the DEF compares.

Rebuilding and signing off
--------------------------

Each release is rebuilt in a fresh clone beside the specification's locked limits, with an empty
build folder. Release 3.0's commit holds every earlier configuration, rebuilds every earlier
release to the files above (``runs/release_3_0.rst``) and passes today's lock check, so it is the
commit to rebuild any of them from::

    git clone REPOSITORY acetate-pim-3.0 && cd acetate-pim-3.0 && git checkout v3.0
    make signoff                     # all eleven configurations, release 3.0's two with --release

One release alone, in that clone, through the targets that keep each verdict::

    make layout eco && make signoff-acetate_pim SIGNOFF_OPTIONS=--release                    # 1.0
    make eco1 && make signoff-acetate_pim_eco1 SIGNOFF_OPTIONS=--release                     # 1.1
    make fast-layout && make signoff-acetate_pim_fast SIGNOFF_OPTIONS=--release              # 2.0
    make eco1 spare-pin-list-check spare-layout                                              # 2.1
    make signoff-acetate_pim_spare signoff-acetate_pim_spare_1000 SIGNOFF_OPTIONS=--release
    make power-layout rect-layout                                                            # 3.0
    make signoff-acetate_pim_rect signoff-acetate_pim_rect_1000 SIGNOFF_OPTIONS=--release

Release 2.1's runs read release 1.1's final DEF as their frozen start, and release 3.0's read
release 2.3's. ``REPOSITORY`` stands for the team's clone address. The single-release lines were
not run as written; the whole ``make signoff`` of 960df22, whose flow 968a43f keeps, ran every one
of these steps.

At a release's own commit the same ``make signoff`` rebuilds that release, but the lock check of
releases 1.0 to 2.1 fails there today: the locked set has grown since (the 1.2 GHz grade's limits
from release 2.0, the rectangle's from release 3.0), and eed0ad5 and 6e77610 lack three of the 27
locked files, 3a10f1f and 79081c7 two. Their sign-off at their own commits therefore ends in
SIGNOFF FAIL on ``lock`` unless the missing limits files are first copied into the clone.
