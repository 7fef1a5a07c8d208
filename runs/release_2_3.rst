Release 2.3
===========

Release 2.3 is the low-power die: release 2.2's function on a new die of release 2.1's floorplan,
with each SRAM macro clocked through a clock gate enabled by its ``ce`` (``runs/power_die.rst``),
signed off at 1.2 GHz (``acetate_pim_power``) and at 1.0 GHz (``acetate_pim_power_1000``) on one
netlist, DEF and GDS. We cloned commit 52d50cf into a fresh folder beside the
specification's locked limits, so the lock check runs, with an empty build folder, and ran ``make
signoff SIGNOFF_RECORD="acetate_pim_power acetate_pim_power_1000"`` there. That variable asked
the two new configurations' release runs to write their first rows of ``runs/signoff.csv`` as
well, and the sign-off command refuses ``--release`` with ``--record``, so neither new
configuration was judged in it (below). The variable is gone from the make file since. The
commits after 52d50cf change only CI's lane order, that variable, documents, run records and the
README.

Verdicts
--------

``make signoff`` (216 min 6 s, exit 2): the patched sources and both syntheses first, then the
layouts of releases 1.0 and 1.1, 2.0, 2.1 and 2.2, and 2.3 side by side (at most three at a
time), the whole sign-off runs one at a time, and our scripts after each layout. 35 of its 37
steps passed::

    SIGNOFF PASS acetate_pim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acetate_pim_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS acetate_pim_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acetate_pim_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS acetate_pim_spare_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS acetate_pim_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS acetate_pim_eco2_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FAIL signoff acetate_pim_power (exit 2, 2 s)
        SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
    FAIL signoff acetate_pim_power_1000 (exit 2, 1 s)
        SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Every layout step and every script step passed, the low-power die's views and checks included.
The whole runs took 22 min 54 s to 42 min 2 s (the first two beside three layouts and CI), and
the largest peak memory of a whole run was 28.12 GB (``acetate_pim_spare_1000``).

The two new configurations were then run in the same clone, one at a time, first with
``--record`` and then with ``--release``. Their verdicts are below.

Earlier releases
----------------

The clone built releases 1.0 to 2.2 from an empty build folder with the flow as it stands at
52d50cf, in which the clock tree stage and the make files gained the low-power die's setting. Their
final DEFs are MD5-identical to the recorded ones:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Release
     - Final DEF, recorded
     - Final DEF in the clone of 52d50cf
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
   * - 2.2 (``build/eco2/flow``)
     - 13c4e22366b040d4d24b4e314e51d649
     - 13c4e22366b040d4d24b4e314e51d649

Release 2.3's final DEF (e7cf93e0fb031c03b5d501e44db35431) and GDS
(b720270472e9fa8a04d55fcc21aec91b) in the clone equal the working tree's.

Our scripts and views on release 2.3
------------------------------------

In both bins (``make power-scripts``)::

    PASS full insertion 316.0 ps, limit 350 ps
    PASS full skew 37.9 ps, limit 80 ps
    PASS full macro u_core.u_nat.g_way[0].u_sram.u_macro/clk ... (every macro pin, both modes)
    PASS SLVT share 3.75 %, limit 25 %
    spare check: pass
    SCAN PASS                       (16 chains, 10,337 chained flops, clear_open among them)
    XPROP PASS                      (RTL at both periods and the routed netlist)
    eco2: 2 of 2 natclear runs passed on build/power/flow/final.v at 0.8333 ns
    eco2: 2 of 2 natclear runs passed on build/power/bin_1000/final.v at 1 ns
    FAIL full macro ...             (the check on a report with one macro pin 1 ps late, as it must)

Views of both bins in ``build/power/views`` (``make power-views``): GDS, LEF, netlist and both
SPEFs equal between the bins; ``make power-views-check`` 0 failures in both bins; ``make
power-lef-pins``: 813 pins, every pin with release 1.1's shapes. ``make power-views-check-bad``
(working tree) fails as it must (``FAIL timing full SS``, model minus flat from -6.06 to 5.00 ps).

Power of both bins
------------------

From the whole sign-off runs of ``acetate_pim_power`` and ``acetate_pim_power_1000`` in release
3.0's fresh-clone ``make signoff`` (clone of 960df22, ``runs/release_3_0.rst``), split by our
``scripts/power_breakdown.py`` (``make power-breakdown``) from each run's figures, instances,
activity and the macros' views. Power in the workload, mode ``full``, in mW. The lines marked
sign-off are the run's own figures; internal, switching and leakage are those of the cells,
without the macros.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Component
     - 1.2 GHz bin
     - 1.0 GHz bin
   * - total (sign-off)
     - 32.08
     - 26.93
   * - macros (sign-off)
     - 25.75
     - 21.63
   * - macros, fixed macro_mw
     - 23.04
     - 19.20
   * - macros, clock pins
     - 1.64
     - 1.36
   * - macros, input pins
     - 0.02
     - 0.02
   * - macros, leakage
     - 1.03
     - 1.03
   * - macros, read-data nets
     - 0.01
     - 0.01
   * - cells on the read-data nets
     - 0.03
     - 0.03
   * - macro clock gates
     - 0.02
     - 0.01
   * - clock network (sign-off)
     - 2.28
     - 1.90
   * - registers (sign-off)
     - 2.72
     - 2.27
   * - combinational (sign-off)
     - 1.35
     - 1.13
   * - internal (sign-off)
     - 5.86
     - 4.89
   * - switching (sign-off)
     - 2.07
     - 1.72
   * - leakage (sign-off)
     - 1.12
     - 1.12

The goal lines read ``power_mw 32.084 (at most 46)`` and ``power_mw 26.926 (at most 38.5)``, and
both passed. IR drop 0.66 % and 0.55 % of the supply. The figures equal those of release 2.3's own release runs
in the fresh clone of 52d50cf (32.08 and 26.93 mW).

Timing per mode and corner
--------------------------

From the same two runs (worst slack of each mode and corner, sign-off's figures, in ps):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check, SS / TT / FF
     - 1.2 GHz bin
     - 1.0 GHz bin
   * - Setup, ``full``
     - +68.0 / +170.4 / +217.0
     - +166.3 / +248.7 / +295.3
   * - Setup, ``reduced``
     - +271.8 / +312.5 / +331.7
     - +350.2 / +390.9 / +410.1
   * - Setup, ``shift``
     - +271.8 / +312.5 / +331.7
     - +350.2 / +390.9 / +410.1
   * - Hold, ``full``
     - +22.3 / +14.7 / +4.9
     - +22.3 / +14.7 / +4.9
   * - Hold, ``reduced``
     - +22.3 / +14.7 / +4.9
     - +22.3 / +14.7 / +4.9
   * - Hold, ``shift``
     - +22.3 / +14.7 / +4.9
     - +22.3 / +14.7 / +4.9

CI
--

``.ci/run`` (43 steps in four lanes, HOME unset) passed in three fresh clones, each beside the
clone's ``make signoff``: 26 min 31 s at 52d50cf beside three layouts, 22 min 11 s at baa128c
beside a whole sign-off run and three script steps, and 23 min 56 s at b4dd903 beside a whole
sign-off run alone. The longest lane (the grade's and the ECO-ready base's flows, no new step)
took 23.9 min in the last, against about 14 minutes in release 2.2's record, so the machine's
load decides it. CI under 20 minutes was not shown; CI was not run on an idle machine.

Runs of the new configurations
------------------------------

In the same clone, one at a time after ``make signoff``::

    SIGNOFF PASS acetate_pim_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (--record, 24 min 19 s, peak 26.70 GB)
    SIGNOFF PASS acetate_pim_power_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (--record, 25 min 12 s, peak 25.83 GB)
    SIGNOFF PASS acetate_pim_power: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release, 22 min 8 s, peak 26.14 GB)
    SIGNOFF PASS acetate_pim_power_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release, 21 min 18 s, peak 28.76 GB)

The rows that the two ``--record`` runs wrote were copied into ``runs/signoff.csv``. Figures of
the release runs: 1.2 GHz bin power 32.08 mW (macros 25.75 mW), setup +68.0 ps full and +271.8 ps
reduced at SS, hold +4.9 ps at FF, IR 0.66 %; 1.0 GHz bin power 26.93 mW (macros 21.63 mW), setup
+166.3 ps full and +350.2 ps reduced at SS, hold +4.9 ps at FF, IR 0.55 %. Both goals (46.0 and
38.5 mW) are met. The power table and the timing table per mode and corner of
both bins are in the sections above, from release 3.0's fresh-clone ``make signoff``.
