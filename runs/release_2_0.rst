Release 2.0
===========

Release 2.0 is the 1.2 GHz grade of release 1.1's function: the locked RTL and testbench with ECO
1's patches, on a layout of its own, with every clock 1.2 times as fast (``runs/fast_baseline.rst``,
``runs/fast_layout.rst``). Its commit is 3a10f1f (tag ``v2.0``). We cloned that commit into a fresh
folder beside the specification's locked limits, so the lock check runs, with an empty build
folder. In that clone we ran ``make signoff``, then ``signoff run signoff/acetate_pim_fast.toml
--release``, then ``make fast-views``, ``make fast-views-check`` and ``make fast-views-check-bad``.
CI (``.ci/run``) ran in a second fresh clone of 3a10f1f with HOME unset, at the same time. The
commits after 3a10f1f change only documents, run records and the README, none of which the flow
or the sign-off command reads.

Verdicts
--------

``make signoff`` (52 min 13 s, exit 0): release 1.0 from synthesis to GDS with its hold ECO, its
whole sign-off run and our scripts; ECO 1 on release 1.0's routed database, its whole sign-off run
and our scripts; then the 1.2 GHz grade from synthesis to GDS with its ECO round, its whole
sign-off run and our scripts::

    SIGNOFF PASS acetate_pim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acetate_pim_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS acetate_pim_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lock, goals and record passed in all three (record 16 of 16 each), and frozen 6 of 6 in ECO 1's.
Our scripts on the grade's layout::

    full     clk_hi     9532         32.6   48.1  216.7     297.4   29.9      201..266
    reduced  clk_lo     9532         31.9   45.6  216.6     294.2   29.9      197..263
    PASS SLVT share 5.76 %, limit 25 %
    SCAN PASS            (16 chains at scan_clk 8.3333 ns, 0 mismatches)
    XPROP PASS           (routed netlist, clocks at the grade's periods)
    switchover: traffic, hi->lo: 120 switches, shortest pulse 0.417 ns high, 0.417 ns low, pause 5.517 to 10.009 ns
    switchover: traffic, lo->hi: 120 switches, shortest pulse 0.417 ns high, 0.417 ns low, pause 4.265 to 5.867 ns
    switchover: traffic, match records: 544 expected, 544 received, 0 lost, 0 duplicated, 0 unexpected
    switchover: configuration in a switch, match records: 48 expected, 48 received, 0 lost, 0 duplicated, 0 unexpected
    bench: +test=switchover passed

Our scripts passed on the layouts of releases 1.0 and 1.1 as in ``runs/release_1_1.rst`` (SCAN
PASS and XPROP PASS on both, chain comparison and the ``testmode`` gate-level run on ECO 1's).

``signoff run signoff/acetate_pim_fast.toml --release`` (13 min 30 s, exit 0)::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_core_cycles_per_packet=3 synth_cells=34531 die_area_um2=36439 core_area_um2=35619
      cell_area_um2=7457.2 wire_length_um=4.1044e+05 power_mw=55.688 period_ns=0.8333 setup_slack_ns=0.079431
      hold_slack_ns=0.005745 timed_endpoints=65339 exceptions=30 excepted_endpoints=2628 max_delays_ns=13.833
    SIGNOFF PASS acetate_pim_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is open: ``signoff/pending`` is empty and no check failed.

CI (``.ci/run``, 24 steps, run beside ``make signoff`` in the other clone)::

    PASS 1.2 GHz grade: sign-off lock, design, bench (54 s)
    PASS 1.2 GHz grade: flow through global placement and scan stitching (30 s)
    PASS 1.2 GHz grade: floorplan and scan targets (3 s)
    PASS 1.2 GHz grade: floorplan check fails on a bad floorplan (3 s)
    PASS 1.2 GHz grade: flow stops on a constraint that matches nothing (1 s)
    PASS 1.2 GHz grade: equivalence of the stitched netlist with the RTL (10 s)
    PASS 1.2 GHz grade: sign-off early on the placed design (144 s)
    PASS path classes: the sorting fails on a wrong count and a cut path (0 s)
    ci: 24 passed, 0 failed                        (11 min 22 s)

Layouts and GDS bytes
---------------------

The clone's files equal the working tree's byte for byte:

.. code-block:: text

   954353fd241e590c866ab2166b0c7550  build/flow/final.def          release 1.0
   2b3b704e307e325b00bfc6f9d5a68ff2  build/eco1/flow/final.def     release 1.1
   f949fede483e72a88ea214d96feca202  build/fast/flow/final.def     release 2.0
   ae4eb52db21dda616b33f2f33fa18931  build/flow/final.gds
   3f27e5a5231d5cb9d9682b1fa7eeb4ff  build/eco1/flow/final.gds
   c990c937d7d7e9f88f0b1df4c5950cef  build/fast/flow/final.gds
   27246267dc841c09116de49cc007850f  build/fast/synth/acetate_pim.v

The DEFs of releases 1.0 and 1.1 are those of their tags, so the grade's changes to the flow left
them as they were.

Reproducible GDS. In release 1.1's record the merged GDS differed between two builds of equal
DEFs. Streaming ECO 1's final DEF twice showed the cause: 1,200 differing bytes, all in the GDSII
BGNLIB and BGNSTR records, which carry each library's and cell's modification and access time
(hour, minute and second fields, the time of the run). ``scripts/merge_gds.py`` now writes those
times as zeros (commit 988220e), and two streams of one DEF are byte-identical (MD5 3f27e5a5...,
the same as in the clone above). The GDS of releases 1.0 and 1.1 differ from their tagged builds'
in these time fields only; their DEFs are unchanged.

Views read back
---------------

``make fast-views`` and ``make fast-views-check`` (91 s with the bad-input check below) wrote the grade's views into
``build/fast/views`` and read them back::

    PASS outline: LEF SIZE 191.16 x 190.62 um, GDS outline box 191.16 x 190.62 um
    PASS timing full SS: 2958 port checks (1479 setup, 1479 hold, 1364 against the forwarded clocks), model minus flat from -1.05 to 0.00 ps
    PASS timing full FF: 2958 port checks (1479 setup, 1479 hold, 1364 against the forwarded clocks), model minus flat from -0.61 to 0.01 ps
    PASS timing reduced SS: 2958 port checks (...), model minus flat from -1.05 to 0.00 ps
    PASS timing reduced FF: 2958 port checks (...), model minus flat from -0.61 to 0.01 ps
    PASS timing shift SS: 2958 port checks (...), model minus flat from -1.07 to 0.01 ps
    PASS timing shift FF: 2958 port checks (...), model minus flat from -0.61 to 0.01 ps
    PASS views check, 0 failures

Each timing model was written in a session of its own, one corner loaded. ``make
fast-views-check-bad`` failed as it must, on the moved pin (``FAIL pins``) and on the shortened
arc (``FAIL timing full SS ... model minus flat from -1.05 to 5.00 ps``). Release 1.1's views in
``build/views`` are unchanged by the grade. The views were not read into a top-level flow.
