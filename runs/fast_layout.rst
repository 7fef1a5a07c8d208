Layout of the 1.2 GHz grade
===========================

Two runs decided the grade's layout. Both start from synthesis at the grade's full-rate
constraints and run every stage of the flow with a database after each (``make fast-layout``:
floorplan to GDS, then the ECO rounds on the routed database), on the plan of
``runs/fast_baseline.rst``. Each stage was judged at placement and global route before the next.

Synthesis
---------

``make fast-synth`` (commit f017f10): the patched sources at ``constraints/fast/full.sdc`` with LVT
registers. 34,539 cells, 10,365 registers, 13,733 um2; 21,067 RVT, 12,242 LVT and 1,222 SLVT cells
(3.5%). Synthesis's own estimate missed 833 ps by 27 ps, on a path from the core
reset synchronizer to ``m_axis_tlast``; release 1.0's netlist was estimated 38 ps short of 1.0 ns.
The first try stopped at its constraint check: synthesis may read only below the constraints
file's folder, so the grade's files could not read the first grade's budget files; the synthesis
rules (``tools/``) now let a constraints file read the project's folder, and the netlists of
releases 1.0 and 1.1 are unchanged (MD5 equal before and after).

Run 1: LVT registers and SLVT repair (commit f017f10)
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup full SS (ps)
     - Hold worst (ps)
     - Other
   * - Placement (ideal clocks, ``8_place.report``)
     - +111.4
     - +16.5 (SS)
     - 37,486 cells, 56.0% of the L, tightest gcell 109%
   * - Global route (``10_global_route.report``)
     - +70.7
     - +7.0 (FF, shift)
     - overflow 0; skew 33.2 ps, insertion 317.3 / 314.5 ps; SLVT 6.38%
   * - Final, after one ECO round (flow's extraction)
     - +83.2
     - +5.2 (FF, shift)
     - the round added hold buffers on 3 endpoints under the 5 ps guard at FF
   * - Sign-off, whole run with ``--record``
     - **+90.4**
     - **+4.9** (FF, shift)
     - SIGNOFF PASS, 28 passed; 55.65 mW, IR 0.594%, wire 410,195 um

Setup closed on the first run with margin: the LVT registers took 30 to 60 ps off each failing
class of the baseline, and repair used SLVT where it helped (6.4% of cells). The run was not
kept, for one finding in the forwarded-clock figures (``make fast-forwarded-clocks``):

.. code-block:: text

   Port         Mode     Corner  Rise   Fall   Rise - mean  Fall - mean
   s_axis_aclk  full     SS      278.5  305.5  -3.8         23.2
   m_axis_aclk  full     SS      192.0  218.3  -90.3        -64.0
   m_axis_aclk  full     FF      122.6  132.9  -61.6        -51.3

``m_axis_aclk`` left the block 90 ps ahead of the registers' mean edge at SS (release 1.1: 16 ps).
The clock tree stage hangs each forwarded clock's buffer on the ungated net nearest its pin and
moves it up the tree only when it is late; here the nearest net lay two levels below the root
(``clknet_2_0__f``, 108 ps at placement against a mean of 199 ps). The port budgets count from the
registers' mean, so the flow-export block would have lost 90 ps of its 833 ps period to our
clock.

Run 2: the forwarded clock on a deeper net (commit 526c2d2)
------------------------------------------------------------

Fix: ``flow/cts.tcl`` moves a forwarded clock that is more than ``port_branch_tolerance`` (20 ps)
early to the ungated net within ``port_branch_reach`` (60 um) of its pin whose arrival, plus what
the port's buffer and wire add, comes nearest the mean. Only the grade's settings set these;
releases 1.0 and 1.1 rebuilt to the same final DEFs afterwards. The run restarted at the clock
tree stage from run 1's placed database.

.. code-block:: text

   port branch clkbuf_m_axis_aclk: m_axis_aclk from clknet_5_0__f_net3356, late arrival 205.8 ps
     (was 108.0 ps from clknet_2_0__f_net3356)

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup full SS (ps)
     - Hold worst (ps)
     - Other
   * - Final, after one ECO round (flow's extraction, ``make fast-report``)
     - +72.5
     - +5.6 (FF)
     - skew 29.9 ps, insertion 297.4 / 294.2 ps; SLVT 5.76%; 59.4% of the L
   * - Sign-off, whole run (record compared)
     - +79.4
     - +5.7 (FF)
     - SIGNOFF PASS, 29 passed
   * - Sign-off, whole run with ``--record`` (commit 8f6ff8c; the rows in ``runs/signoff.csv``)
     - **+79.4**
     - **+5.7** (FF, all modes)
     - SIGNOFF PASS, 28 passed (record written, not compared); 47,723 placed cells;
       55.69 mW; IR 0.59%; wire 410,436 um

``m_axis_aclk`` now leaves 9.3 ps after the mean at SS and 3.1 ps at FF; ``s_axis_aclk`` is
unchanged (-3.9 / -5.5 ps). Setup at SS lost 11 ps against run 1: the tree's repair after the
move took a different course, and the worst path is now the translation lookup
(``u_nat.back_dback[1]`` to ``u_translated.mem_addr[0]``), one of the baseline's classes. This is
the grade's layout.

Sign-off of the grade (whole run, commit 8f6ff8c)
-------------------------------------------------

.. code-block:: text

   PASS  slack        54 of 54 items passed
   setup/full/SS 0.079431 ns (at least 0), u_core.u_nat.back_dback[1]$_DFF_P_/QN to u_core.u_translated.mem_addr[0]$_DFFE_PP_/D
   setup/reduced/SS 0.260488 ns
   hold/full/FF 0.005745 ns (at least 0), u_core.u_match.g_entry[11].entry[88]$_DFF_P_/QN to u_core.u_match.g_entry[9].entry[88]$_DFF_P_/SI
   PASS  mutants      2 of 2 items passed   (all 30 of 30, control 18 of 20; survivors 98 and 99 as in release 1.1)
   figures: bench_core_cycles_per_packet=3 synth_cells=34531 die_area_um2=36439 cell_area_um2=7457.2
     wire_length_um=4.1044e+05 power_mw=55.688 period_ns=0.8333 setup_slack_ns=0.079431 hold_slack_ns=0.005745
   SIGNOFF PASS acetate_pim_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our checks on the grade's layout (``make fast-scripts``, commit 526c2d2 onwards)
---------------------------------------------------------------------------------

- Skew and insertion (``final.report``): full 29.9 ps and 297.4 ps, reduced 29.9 ps and 294.2 ps,
  against 80 and 350 ps.
- SLVT share: 2,747 of 47,723 cells, 5.76%, against 25%. Utilization over the L: 59.4% routed.
- Scan shift at ``scan_clk`` 8.3333 ns (``+period_ns=0.8333``): all 16 chains, 10,336 scan flops,
  0 mismatches with clocks running and parked, SCAN PASS.
- Four-state check after reset on the routed netlist at the grade's periods: XPROP PASS.
- Switchover at ``+period_ns=0.8333`` on the patched RTL: shortest pulse 0.417 ns high and low in
  both directions (limit 416.7 ps), 120 switches each way under traffic, 544 of 544 records under
  traffic and 48 of 48 with configuration writes, none lost or duplicated.

Releases 1.0 and 1.1 after the grade's changes
-----------------------------------------------

``make synth layout eco eco1-layout`` in the working tree after the settings procedure (0a4393b)
and again after the forwarded-clock move (526c2d2):

.. code-block:: text

   before  954353fd241e590c866ab2166b0c7550  build/flow/final.def
           2b3b704e307e325b00bfc6f9d5a68ff2  build/eco1/flow/final.def
   after   954353fd241e590c866ab2166b0c7550  build/flow/final.def
           2b3b704e307e325b00bfc6f9d5a68ff2  build/eco1/flow/final.def

The synthesized netlists of both releases kept their MD5 (e22bfcb8... and 10ae17ff...).
