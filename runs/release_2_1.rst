Release 2.1
===========

Release 2.1 is the ECO-ready base and one die for both speed bins: release 2.0's function on a
layout of the same floorplan with 84 clusters of spare cells, every pin where release 1.1 has it,
signed off at 1.2 GHz (``acetate_pim_spare``) and at 1.0 GHz (``acetate_pim_spare_1000``) on the
same netlist, DEF and GDS (``runs/spare_base.rst``). Its commit is 79081c7 (tag ``v2.1``). We
cloned that commit into a fresh folder beside the specification's locked limits, so the lock check
runs, with an empty build folder. In that clone we ran ``make signoff``, then ``signoff run
... --release`` for both new configurations, one after the other, and, beside the first of them,
``make views``, ``make fast-views``, ``make spare-views``, ``make spare-views-check``, ``make
spare-views-check-bad``, ``make spare-lef-pins`` and ``make spare-lef-pins-bad``. CI (``.ci/run``)
ran in a second fresh clone of 79081c7 with HOME unset, beside ``make signoff``. The commits after
79081c7 change only documents, run records and the README, none of which the flow or the
sign-off command reads.

Verdicts
--------

``make signoff`` (95 min 26 s, exit 0): release 1.0 from synthesis to GDS with its hold ECO, its
whole sign-off run and our scripts; ECO 1 on release 1.0's routed database, its whole sign-off run
and our scripts; the 1.2 GHz grade from synthesis to GDS with its ECO round, its whole sign-off run
and our scripts; release 2.1's pin list compared with one written again from release 1.1's final
DEF (equal), its layout to GDS with the spare check after every stage, the whole sign-off runs of
both bins and our scripts in each::

    SIGNOFF PASS acetate_pim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acetate_pim_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS acetate_pim_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acetate_pim_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS acetate_pim_spare_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock, goals and record (16 of 16) passed in all five; frozen 6 of 6 in ECO 1's and 4 of 4 (ports,
pins, pin order, outline: 0 changes each) in both bins of release 2.1. Our scripts passed on all
four layouts (SCAN PASS and XPROP PASS five times: releases 1.0, 1.1, 2.0 and both bins of 2.1).
On release 2.1::

    spare check: pass                  (after 7_spares, 8_place, 9_cts, 10_global_route,
                                        11_detailed_route, 12_fill, final and the ECO round)
    PASS full skew 24.6 ps, limit 80 ps
    PASS full insertion 299.1 ps, limit 350 ps
    PASS reduced insertion 295.3 ps, limit 350 ps
    PASS SLVT share 4.94 %, limit 25 %          (functional cells; 4.78 % with the spares)
    168 spare flops (spare_*) outside the chains
    SCAN PASS                          (16 chains, at scan_clk 8.3333 ns and at 10 ns)
    XPROP PASS                         (routed netlist, clk_hi at 0.8333 ns and at 1.0 ns)
    FAIL SLVT share 4.94 %, limit 4.86 %   (spare-slvt-bad, which must fail)

``signoff run signoff/acetate_pim_spare.toml --release`` (18 min 2 s, exit 0), then
``signoff run signoff/acetate_pim_spare_1000.toml --release`` (14 min 4 s, exit 0)::

    PASS  frozen       4 of 4 items passed
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=7589 wire_length_um=4.1578e+05 power_mw=56.531 period_ns=0.8333
      setup_slack_ns=0.051322 hold_slack_ns=0.003909 ...
    SIGNOFF PASS acetate_pim_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=7589 wire_length_um=4.1578e+05 power_mw=47.317 period_ns=1
      setup_slack_ns=0.1511 hold_slack_ns=0.003909 ...
    SIGNOFF PASS acetate_pim_spare_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing is open: ``signoff/pending`` is empty and no check failed.

CI (``.ci/run``, 33 steps, run beside ``make signoff`` in the other clone)::

    PASS ECO-ready base: sign-off lock, design, bench of both bins (122 s)
    PASS ECO-ready base: flow through global placement, scan stitching and spare creation (51 s)
    PASS ECO-ready base: floorplan, scan and spare targets (23 s)
    PASS ECO-ready base: floorplan check fails on a bad floorplan (5 s)
    PASS ECO-ready base: spare check fails with one cluster removed (22 s)
    PASS ECO-ready base: floorplan check fails on a spare flop on a chain (7 s)
    PASS ECO-ready base: flow stops on a constraint that matches nothing (2 s)
    PASS ECO-ready base: equivalence of the netlist with spares with the RTL (14 s)
    PASS ECO-ready base: sign-off early on the placed design (121 s)
    ci: 33 passed, 0 failed                        (18 min 47 s)

The 24 earlier steps passed as in ``runs/release_2_0.rst``. The CI time was measured beside
``make signoff`` on the same machine; the nine new steps took 6 min 7 s of it.

Views
-----

``make spare-views`` wrote both bins' views (``build/spare/views/bin_1200`` and ``bin_1000``), and
printed ``spare-views: acetate_pim.gds acetate_pim.lef acetate_pim.v acetate_pim_SS.spef
acetate_pim_FF.spef equal in both bins``. ``make spare-views-check`` read them back, each bin in
its own sessions::

    bin_1200: PASS timing full SS: 2958 port checks (1479 setup, 1479 hold, 1364 against the
              forwarded clocks), model minus flat from -0.97 to 0.00 ps
              ... every mode and corner from -0.99 to +0.01 ps
              PASS views check, 0 failures
    bin_1000: model minus flat from -0.99 to +0.01 ps in every mode and corner
              PASS views check, 0 failures

``make spare-views-check-bad`` failed in both bins as it must (a LEF pin moved by 0.02 um:
``FAIL pins``; a full-rate SS arc made 5 ps shorter: ``FAIL timing full SS``, model minus flat up
to 5.00 ps). The LEF's pins against release 1.1's (``make views`` in the same clone)::

    pins: 813 in build/views/acetate_pim.lef, 813 in build/spare/views/bin_1200/acetate_pim.lef, 847 shapes in the first
    PASS lef pins: every pin has the same shapes

and the same comparison with release 2.0's LEF fails, as it must: ``FAIL lef pins: 124 pins
differ``. Release 1.1's and release 2.0's views are built by their own targets into their own
folders and are unchanged.

Layouts and GDS bytes
---------------------

The clone's files equal the working tree's byte for byte:

.. code-block:: text

   954353fd241e590c866ab2166b0c7550  build/flow/final.def          release 1.0
   2b3b704e307e325b00bfc6f9d5a68ff2  build/eco1/flow/final.def     release 1.1
   f949fede483e72a88ea214d96feca202  build/fast/flow/final.def     release 2.0
   c14ef24fc64d382f6473d96a7ebe6196  build/spare/flow/final.def    release 2.1
   ae4eb52db21dda616b33f2f33fa18931  build/flow/final.gds
   3f27e5a5231d5cb9d9682b1fa7eeb4ff  build/eco1/flow/final.gds
   c990c937d7d7e9f88f0b1df4c5950cef  build/fast/flow/final.gds
   d900e6cb0319f6bbe077ccf03ecae5c5  build/spare/flow/final.gds
   27246267dc841c09116de49cc007850f  build/fast/synth/acetate_pim.v   (2.0 and 2.1)

The DEFs of releases 1.0, 1.1 and 2.0 are those of their tags, so release 2.1's changes to the
shared flow left them as they were.
