ECO-ready base (release 2.1): spare cells and one die for both bins
===================================================================

Release 2.0's function on a layout of the same floorplan with spare cells in its base layers, built
by ``make spare-layout`` (``spare.mk``): the grade's synthesis netlist, constraints and settings,
the settings folder ``flow/settings/spare`` after the grade's, every pin from release 1.1's final
DEF, and the spare stage (``flow/spares.tcl``) between scan stitching and placement repair. All
runs below are on this machine with eight router threads, from the working tree at the commits
named; the figures are the runs' own report lines.

The plan's figures
------------------

``scripts/spare_plan.py`` on the floorplan DEF (``build/spare/flow/4_pins.def``) and the grade's
synthesis netlist, written to ``build/spare/flow/spare_plan.txt``::

   mix from build/fast/synth/acetate_pim.v: INV 7636, BUF 17, NAND2 151, NOR2 710, AND2 667, OR2 491, AOI21 60, OAI21 180, AOI22 4, XOR2 1155, XNOR2 629
   second cell for: INV, NOR2, XOR2
   cluster: 18 cells, 2.318 um2, rows: flop_0 aoi22_0 nand2_0 nor2_1 buf_0 | flop_1 aoi21_0 oai21_0 and2_0 inv_0 tielo | xor2_0 xor2_1 xnor2_0 nor2_0 or2_0 inv_1 tiehi
   channels: 3 (20.80, 105.50)-(28.30, 189.50) (67.74, 105.50)-(75.24, 189.50) (128.80, 3.70)-(138.75, 88.66)
   clusters: 84, cells: 1512, area 194.7 um2
   kind grid: 33
   kind channel: 9
   kind fill: 42
   region north: 17
   region south_west: 27
   region south_east: 31
   region channel: 9
   free sites: 1149032
   reach AND2: 14.877 um (limit 15.000)
   reach SDFH: 14.634 um (limit 15.000)
   reach XOR2: 14.607 um (limit 15.000)

(the other eleven types read 14.661 to 14.877 um). The grid phase (first cluster row 36 rows up,
columns at phase 0) is the one of the 24 that ``--search`` tries with the fewest clusters: 84,
against 85 to 90 for the others, every one of them within 15 um. The review's estimate of about 60
clusters and 1,000 cells counted the grid and the channels only; 42 fill clusters cover the die's
edges, the macros' sides and the 2 um strip between the north macros and the notch, which the grid
leaves up to 22 um from a spare.

Runs that decided something
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Run
     - Report line
     - Cause and fix
   * - Plan 1
     - ``spare_plan: no room for a cluster in the channel at x 48.02 um``
     - Two translation macros abut at x 48.02 um, and a rounding difference made their zero gap a
       channel. A channel must now be at least 1 um wide.
   * - Plan 2
     - ``spare_plan: no room for a cluster near (97.06, 133.78) um``
     - The sites between the east translation macros and the notch (a strip about 2 um wide and
       84 um long) are 15 um from nothing, and a three-row cluster does not fit. A fill cluster
       may now stand in 5, 8 or 12 rows.
   * - Plan 3
     - 85 clusters, reach 14.96 um at worst; 10 minutes
     - The whole reach was computed again after each fill cluster. Distances are now kept per
       type and lowered by each new cell alone, and the phase is a setting: 17 s.
   * - Pin stage 1 and 2
     - ``ValueError Unknown placement status``; ``invoked "return" outside of a proc``
     - The database calls a fixed pin FIRM, and the stage script is not a procedure: FIXED maps
       to FIRM, and the pin-list branch ends the stage with ``exit``. The 811 signal pins of
       ``4_pins.def`` then equal release 1.1's final DEF's, shape by shape.
   * - Spare stage 1
     - ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_c001_lo``
     - A dont_touch net or instance takes no new connection: gates, ties and tie nets are set
       dont_touch after their pins are connected.
   * - Spare stage 2 (commit 652429a)
     - ``spares: 84 clusters``, ``164 flops clocked from u_clock_mux.u_join``, ``4 flops clocked
       from u_hclk_mux.u_join``; ``spare check: pass``; no unconstrained endpoint
     - The clock pins of the spare flops on their domain's ungated net at creation keep the
       unconstrained-endpoint check clean (review finding S1).
   * - Layout 1
     - after ``11_detailed_route``: ``FAIL reach SDFH: 17.010 um (limit 15.000) ... worst at
       (141.18, 26.86)``; ``spare check: 12 failures``
     - No spare had moved: the flow removes the macros' halos before routing, so the check, which
       took its free sites from the checked DEF, counted the halos' sites too. The check now
       takes the free sites from the floorplan DEF that the plan was made from; the spare
       positions still come from the checked DEF.
   * - Layout 2 (commit 652429a)
     - ``spare check: pass`` after every stage from ``7_spares`` to ``final`` and after the ECO
       round; ``eco: nothing misses after 1 rounds``; ``spare flops set dont_touch: 168``
     - The final layout; figures below.
   * - Scan shift 1
     - ``FAULT 168 scan flops on no chain: spare_c001_flop_0 ...``
     - Our scan bench faults any scan flop on no chain. With ``--spare-prefix spare_`` it requires
       the spare flops to be on no chain and counts them apart (``168 spare flops (spare_*)
       outside the chains``, ``10504 scan flops, 10336 on chains``); without it, the bench still
       fails on this netlist.
   * - Sign-off 1 (commit 652429a's layout)
     - ``SIGNOFF FAIL acetate_pim_spare (not signed off): 29 passed; failed: record``
     - Every check passed but the record, which needs a row of this configuration in
       ``runs/signoff.csv``: the next run was made with ``--record``.

   * - CI floorplan check 1
     - ``FAIL every scan flop on exactly one chain: 168 on none, 0 on two``
     - The floorplan and scan check of the spare stage's DEF took the spare flops for lost scan
       flops. With ``--spare-prefix spare_`` it requires them on no chain (``PASS spare flops
       (spare_*) on no chain: 168 spare flops, 0 on a chain``); the mutated floorplan now fails
       for its own faults alone, and a chained flop renamed as a spare fails the new rule
       (``make spare-check-chain-bad``: ``FAIL spare flops (spare_*) on no chain: 169 spare flops,
       1 on a chain``).
   * - Early sign-off (commit 79081c7's CI target, working tree)
     - ``SIGNOFF PARTIAL acetate_pim_spare (not signed off): 5 passed``
     - ``signoff run --early`` on the spare stage's DEF: lock, placement, constrained, exceptions
       and sdc pass with the spares in place.

The release 1.0, ECO 1 and grade flows were rebuilt from their pin stage on after the changes to
the shared flow files (``flow/common.tcl``, ``flow/place.tcl``, ``flow/pins.tcl``,
``flow/cts.tcl``, the Makefile's stages) and their final DEFs kept their MD5 sums::

   954353fd241e590c866ab2166b0c7550  build/flow/final.def          (release 1.0, before and after)
   2b3b704e307e325b00bfc6f9d5a68ff2  build/eco1/flow/final.def     (ECO 1, before and after)
   f949fede483e72a88ea214d96feca202  build/fast/flow/final.def     (release 2.0, before and after)

Release 2.1's own final DEF is ``c14ef24fc64d382f6473d96a7ebe6196``.

Against release 2.0
-------------------

Flow figures are from each stage's report (``make spare-place``, ``spare-cts``, ``spare-route``,
``spare-report``; release 2.0's from the same targets of ``fast.mk``); sign-off figures from the
whole sign-off runs (release 2.0 at commit 8f6ff8c, release 2.1's 1.2 GHz bin on commit 652429a's
layout). Slack in ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 2.0
     - Release 2.1, 1.2 GHz bin
     - Release 2.1, 1.0 GHz bin
   * - Placement: setup full SS (flow), utilization over the L
     - +111.4, 56.0 %
     - +111.4, 56.7 %
     -
   * - Clock tree: setup full SS, hold full FF, skew, insertion (flow)
     - +25.4, +7.1, 29.7, 307.5
     - +75.3, +10.0, 37.2, 321.6
     -
   * - Global route: setup full SS, hold full FF, overflow
     - +70.7, +7.6, 0
     - +21.1, +7.3, 0
     -
   * - Sign-off setup full SS / TT / FF
     - +79.4 / - / -
     - +51.3 / +172.2 / +226.5
     - see ``runs/release_2_1.rst``
   * - Sign-off setup reduced and shift, SS
     - +260.5
     - +271.7
     -
   * - Sign-off hold, worst (where)
     - +5.7 (FF, scan path between match entries)
     - +3.9 (FF, shift, ``s_axis_tdata[248]`` into the ingress hold register)
     -
   * - Sign-off hold full FF / reduced FF / SS
     - +5.7 / - / -
     - +5.9 / +6.7 / +20.9
     -
   * - Placed cells (functional + spare)
     - 47,723
     - 48,487 (46,975 + 1,512)
     - same die
   * - SLVT share over functional cells (with spares)
     - 5.76 %
     - 4.94 % (4.78 %)
     - same die
   * - Core skew, insertion clk_hi / clk_lo (our script)
     - 29.9, 297.4 / 294.2
     - 24.6, 299.1 / 295.3
     - 24.6, 299.1 / 295.3
   * - Utilization over the L, routed
     - 59.4 %
     - 59.9 %
     - same die
   * - Power, workload in full (macros)
     - 55.7 mW (50.0)
     - 56.5 mW (50.0)
     - see ``runs/release_2_1.rst``
   * - Static IR drop, worst rail
     - 0.59 %
     - 0.90 %
     -
   * - Wire length
     - 410,436 um
     - 415,782 um
     - same die
   * - Core tree sinks
     - 9,532
     - 9,696 (164 spare flops)
     - same die

The spares cost the full-rate path 28 ps of sign-off setup slack: at global route the worst path
had 21 ps where release 2.0's had 71, because 1,512 fixed cells take sites in the logic's
neighbourhood and legalization spread the logic around them; the final repair and extraction won
back 27 ps. The worst hold endpoint is again an ingress input, whose hold budget is 0 ps. Setup of
the reduced and shift modes gained 11 ps.

Our checks on the layout
------------------------

``make spare-scripts`` (commit 2436b5a, same layout): final report of the 1.2 GHz bin (``PASS full
skew 24.6 ps``, ``PASS full insertion 299.1 ps``, ``PASS reduced insertion 295.3 ps``, ``PASS SLVT
share 4.94 %``, utilization over the L 59.9 %); ``spare check: pass`` on the final DEF; scan shift
at ``scan_clk`` 8.3333 ns through all 16 chains (``SCAN PASS``, ``168 spare flops (spare_*)
outside the chains``); four-state check after reset at ``+period_ns=0.8333`` (``XPROP PASS``);
``spare-slvt-bad`` (``SLVT share 4.94 % over functional cells, 4.78 % with the spares; limit set to
4.860 %``, then ``FAIL SLVT share 4.94 %, limit 4.86 %``, as it must); and the 1.0 GHz bin's final
report, scan shift at 10 ns and four-state check at 1.0 ns, all passing, with the same skew and
insertion. ``make spare-check-spares-bad`` removes cluster c040 (a grid cluster at the foot of the
north arm) and the check fails: ``FAIL region north: 16 clusters, planned 17`` and ``FAIL reach
AND2: 23.517 um (limit 15.000)``, with every type's reach between 23.3 and 23.9 um.
