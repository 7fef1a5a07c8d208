Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1 (``runs/eco1_status.rst``): ``STATUS.clk_lo_active`` reads 0
whenever ``test_mode`` is 1. Its commit is 6e77610 (tag ``v1.1``). We cloned that commit into a
fresh folder beside the specification's locked limits, which now hold release 1.0's RTL and
testbench as well, so the lock check runs, with an empty build folder. In that clone we ran
``make signoff``, then ``signoff run signoff/acetate_pim_eco1.toml --release``, then ``make
views``, ``make views-check`` and ``make views-check-bad``. The commits after 6e77610 change only
documents, run records and the README's picture, none of which the flow or the sign-off command
reads.

Verdicts
--------

``make signoff`` (33 min 12 s): release 1.0 from synthesis to GDS with its hold ECO, its whole
sign-off run and our scripts, then ECO 1 on release 1.0's routed database, its whole sign-off run
and our scripts on its layout::

    SIGNOFF PASS acetate_pim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ...
    eco1: 1 cells added, 2 reused, 0 removed, 3 nets routed again
    eco: nothing misses after 0 rounds
    ...
    PASS  lock         2 of 2 items passed
    PASS  frozen       6 of 6 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS acetate_pim_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first run's lock (3 of 3), goals (2 of 2) and record (16 of 16) passed as well. Our scripts
passed on both layouts: core skew 39.3 ps, insertion 304.3 / 303.0 ps, SLVT share 1.22 %, scan
shift through all sixteen chains (``SCAN PASS``) and the four-state check on the routed netlist
(``XPROP PASS``); on ECO 1's layout also the chain comparison with release 1.0 (``16 chains
compared, 0 differ``) and the patched ``testmode`` run in four states on the routed netlist (last
line ``BENCH PASS``). The target exited 0.

``signoff run signoff/acetate_pim_eco1.toml --release`` (13 min 24 s)::

    figures: bench_core_cycles_per_packet=3 synth_cells=34349 die_area_um2=36439 core_area_um2=35619
      cell_area_um2=7064.9 wire_length_um=4.0374e+05 power_mw=46.271 period_ns=1 setup_slack_ns=0.11101
      hold_slack_ns=0.003769 timed_endpoints=65339 exceptions=30 excepted_endpoints=2628 max_delays_ns=16.6
    SIGNOFF PASS acetate_pim_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing is open: ``signoff/pending`` is empty and no check failed. The routed DEFs of the clone
equal the working tree's byte for byte: release 1.0's (MD5 954353fd...) and ECO 1's (MD5
2b3b704e...), so every figure of ``runs/eco1_status.rst`` holds for the release. The GDS files
differ in their bytes between the two folders; we did not look for the cause (the DEFs they are
streamed from are equal).

Views read back
---------------

``make views`` (50 s) wrote the hand-off views from ECO 1's layout (the netlist holds the ECO's
gate ``eco1__59264_``), and ``make views-check`` (12 s) read them back::

    PASS timing full SS: 2958 port checks (1479 setup, 1479 hold, 1364 against the forwarded clocks), model minus flat from -1.19 to 0.00 ps
    PASS timing full FF: 2958 port checks (1479 setup, 1479 hold, 1364 against the forwarded clocks), model minus flat from -2.66 to 0.01 ps
    PASS timing reduced SS: 2958 port checks (1479 setup, 1479 hold, 1364 against the forwarded clocks), model minus flat from -1.19 to 0.01 ps
    PASS timing reduced FF: 2958 port checks (1479 setup, 1479 hold, 1364 against the forwarded clocks), model minus flat from -2.64 to 0.01 ps
    PASS timing shift SS: 2958 port checks (1479 setup, 1479 hold, 1364 against the forwarded clocks), model minus flat from -1.21 to 0.01 ps
    PASS timing shift FF: 2958 port checks (1479 setup, 1479 hold, 1364 against the forwarded clocks), model minus flat from -2.57 to 0.01 ps
    PASS views check, 0 failures

``make views-check-bad`` failed the check on its bad copies, as it must
(``FAIL timing full SS: ... model minus flat from -1.19 to 5.00 ps``). The views were not read into
a top-level flow.

CI
--

``.ci/run`` in a fresh clone of 6e77610 with an empty HOME: ``ci: 16 passed, 0 failed`` in 7 min
23 s. The steps added for ECO 1 took: every bench run in four states on the patched RTL 5 s, the
mask mutants 15 s, the patched bench's failure on the unpatched RTL 1 s, and sign-off's lock,
design, bench, coverage and mutants of ``signoff/acetate_pim_eco1.toml`` 104 s.

Building either release
-----------------------

- Release 1.0: ``make layout eco`` (or a checkout of ``v1.0``), whole sign-off with
  ``signoff run signoff/acetate_pim.toml``; views with ``make views VIEWS_SOURCE=build/flow``.
- Release 1.1: ``make eco1``, whole sign-off with ``signoff run signoff/acetate_pim_eco1.toml``;
  views with ``make views``.
- Both, signed off with our scripts: ``make signoff``.
