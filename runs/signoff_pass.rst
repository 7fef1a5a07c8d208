Whole sign-off run: SIGNOFF PASS
================================

With the pending list emptied (commit 791345f) and the eleven-run testbench in place, the whole
``signoff run`` on the working tree at commit baa561a, on the layout that ``make synth layout eco``
builds from it (byte for byte the layout of the clean-checkout run), ended::

    PASS  bench        17 of 17 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS acetate_pim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of the first whole run (setup +57.5 ps at SS in ``full``, +313.5 ps in
``reduced``, hold +2.7 ps at FF, drop 0.54 %, 46.4 mW, 43,087 placed cells), because the layout did
not change. Our own scripts passed on the same layout in the clean-checkout run.

Not applicable, as the command reports: antenna (ASAP7 has no antenna rules), frozen and rebuilt
(no ECO freeze and no committed views yet), levels (a flat block) and faults (none listed).

Still estimates: every figure on an SRAM path, the macros' power and the drop, because the kit gives
the macros typical-only views and no GDS; DRC ran on 80 of the 400 windows of the die.
