Release 2.2
===========

Release 2.2 is release 2.1's die with the metal-only ECO 2: the translation interlock and ``ID``
revision 2, from eight of release 2.1's spare cells, with M1, M6, M7, V5, V6 and above unchanged,
signed off at 1.2 GHz (``acetate_pim_eco2``) and at 1.0 GHz (``acetate_pim_eco2_1000``) on one
netlist, DEF and GDS (``runs/eco2_metal.rst``). Its commit is e9bb9a0 (tag ``v2.2``). We cloned
that commit into a fresh folder beside the specification's locked limits, so the lock check runs,
with an empty build folder. In that clone we ran ``make signoff``, then ``signoff run ...
--release`` for both new configurations, one after the other, and, beside them, ``make views``,
``make eco2-views``, ``make eco2-views-check``, ``make eco2-views-check-bad`` and ``make
eco2-lef-pins``. CI (``.ci/run``) ran in a second fresh clone of e9bb9a0 with HOME unset, beside
``make signoff``. The commits after e9bb9a0 change only documents, run records and the README,
none of which the flow or the sign-off command reads.

Verdicts
--------

``make signoff`` (218 min 25 s, exit 0, beside CI and the views): release 1.0 from synthesis to
GDS with its hold ECO, its whole sign-off run and our scripts; ECO 1 on release 1.0's routed
database, its whole sign-off run and our scripts; the 1.2 GHz grade to GDS, its whole sign-off run
and our scripts; release 2.1's pin list compared with one written again from release 1.1's final
DEF (equal), its layout to GDS with the spare check after every stage, the whole sign-off runs of
both bins and our scripts in each; ECO 2's patched synthesis, its committed spare map compared with
the generator's (``eco2: the committed map equals the generator's``), ECO 2 on release 2.1's
routed database, the whole sign-off runs of both bins and our scripts in each::

    SIGNOFF PASS acetate_pim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acetate_pim_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS acetate_pim_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acetate_pim_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS acetate_pim_spare_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS acetate_pim_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS acetate_pim_eco2_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock, goals and record (16 of 16) passed in all seven; frozen 9 of 9 in both bins of ECO 2
(ports, base_layers, pins, pin_order, outline, layer/M6, M7, V5, V6: 0 changes each). Our scripts
passed on all five layouts (SCAN PASS seven times, XPROP PASS eleven times, RTL and netlist runs
included). On release 2.2, in both bins::

    eco2: 18 nets touched
    eco2: 48482 nets held as special wiring (942041 shapes), 18 nets to route
    def splice: 18 nets rerouted, 49080 kept as they were
    PASS full skew 24.6 ps, limit 80 ps
    PASS SLVT share 4.94 %, limit 25 %
    spare check: pass, 8 spares used by the ECO
    used spare flop spare_c033_flop_1: outside the chains, listed apart from the 10336 chained flops
    SCAN PASS
    XPROP PASS                       (routed netlist, patched bench, clk_hi 0.8333 and 1.0 ns)
    gate-level run +test=natclear +period_ns=0.8333: exit 0, ... last line 'BENCH PASS'
    gate-level run +test=natclear +period_ns=1: exit 0, ... last line 'BENCH PASS'
    held layers unchanged: M6 M7 V5 V6

ECO 2's final DEF and GDS in the clone (13c4e223..., 40f02f56...) equal the working tree's.

Earlier releases
----------------

The clone built releases 1.0, 1.1, 2.0 and 2.1 from an empty build folder with the flow as it
stands at e9bb9a0. Their final DEFs are MD5-identical to those recorded before ECO 2's changes,
and to the working tree's rebuild at the start of this work:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Release
     - Final DEF, recorded before ECO 2
     - Final DEF in the clone of e9bb9a0
   * - 1.0 (``build/flow``)
     - 954353fd241e590c866ab2166b0c7550
     - 954353fd241e590c866ab2166b0c7550
   * - 1.1 (``build/eco1/flow``)
     - 2b3b704e307e325b00bfc6f9d5a68ff2
     - 2b3b704e307e325b00bfc6f9d5a68ff2
   * - 2.0 (``build/fast/flow``)
     - f949fede483e72a88ea214d96feca202
     - f949fede483e72a88ea214d96feca202
   * - 2.1 (``build/spare/flow``)
     - c14ef24fc64d382f6473d96a7ebe6196
     - c14ef24fc64d382f6473d96a7ebe6196

Release runs
------------

``signoff run signoff/acetate_pim_eco2.toml --release`` (27 min 50 s, exit 0), in the clone after
``make signoff``::

    PASS  frozen       9 of 9 items passed
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=7589 wire_length_um=4.159e+05 power_mw=56.531 period_ns=0.8333
      setup_slack_ns=0.051322 hold_slack_ns=0.004769 ...
    SIGNOFF PASS acetate_pim_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

then ``signoff run signoff/acetate_pim_eco2_1000.toml --release`` (21 min 53 s, exit 0)::

    PASS  frozen       9 of 9 items passed
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=7589 wire_length_um=4.159e+05 power_mw=47.317 period_ns=1
      setup_slack_ns=0.14934 hold_slack_ns=0.004769 ...
    SIGNOFF PASS acetate_pim_eco2_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing is open: ``signoff/pending`` is empty, and no locked limit was found to misstate the
requirements.

Views
-----

In the same clone, ``make views`` (release 1.1's, for the pin comparison), then ``make
eco2-views``, ``make eco2-views-check``, ``make eco2-views-check-bad`` and ``make eco2-lef-pins``,
all exit 0::

    eco2-views: acetate_pim.gds acetate_pim.lef acetate_pim.v acetate_pim_SS.spef acetate_pim_FF.spef equal in both bins
    PASS views check, 0 failures                     (1.2 GHz bin; model minus flat -0.99 to +0.01 ps)
    PASS views check, 0 failures                     (1.0 GHz bin; model minus flat -0.54 to +0.01 ps)
    FAIL timing full SS: ... model minus flat from -0.98 to 5.00 ps    (views-check-bad, which must fail)
    PASS lef pins: every pin has the same shapes      (813 pins, 847 shapes, against release 1.1's)

CI
--

``.ci/run`` in the second clone, HOME unset, beside ``make signoff``: 36 steps in four lanes side
by side after the step that writes the patched sources::

    PASS ECO 2: sign-off lock, design, bench of both bins (338 s)
    PASS ECO 2: the patched bench fails on release 2.1's sources (4 s)
    PASS ECO-ready base: sign-off early on the placed design (243 s)
    ci: 36 passed, 0 failed (14 min 14 s)

The longest lane (the grade's and the ECO-ready base's flows) took about 14 minutes; release 2.1's
33 steps one after another took 18 min 47 s.
