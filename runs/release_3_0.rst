Release 3.0
===========

Release 3.0 is the rectangular die: release 2.3's function, sources and netlist on a rectangle
of 143.964 x 190.62 um with the L's height and west edge, the match output on the east edge and
the macros in one band along the north edge (``runs/rect_die.rst``). It is signed off at 1.2 GHz
(``acetate_pim_rect``) and at 1.0 GHz (``acetate_pim_rect_1000``) on one netlist, DEF and GDS.
We cloned commit 960df22 into a fresh folder beside the specification's locked limits, so that
the lock check runs, with an empty build folder linked to a cache folder, and ran ``make
signoff`` there at the start of a session, for all eleven configurations. The commits after
960df22 change only documents, run records and the README.

Verdicts
--------

``make signoff`` (326 min 25 s, exit 0): the
patched sources and both syntheses first, then the layouts of every release side by side (at most
three at a time), the whole sign-off runs one at a time as their layouts were ready, and our
scripts and the views after each layout. 44 of its 44 steps passed, and the largest peak memory of a whole run was 27.99 GB (``acetate_pim_spare_1000``). The eleven verdict lines, in the order the runs
ended, with each run's time and peak memory as the target measured them::

    SIGNOFF PASS acetate_pim_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (41 min 15 s, peak 24.34 GB)
    SIGNOFF PASS acetate_pim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (31 min 59 s, peak 24.60 GB)
    SIGNOFF PASS acetate_pim_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults   (25 min 38 s, peak 27.00 GB)
    SIGNOFF PASS acetate_pim_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults   (25 min 31 s, peak 27.87 GB)
    SIGNOFF PASS acetate_pim_spare_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults   (28 min 58 s, peak 27.99 GB)
    SIGNOFF PASS acetate_pim_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults   (27 min 49 s, peak 26.60 GB)
    SIGNOFF PASS acetate_pim_eco2_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults   (30 min 41 s, peak 27.29 GB)
    SIGNOFF PASS acetate_pim_power: 30 passed; not applicable: antenna, rebuilt, levels, faults   (24 min 26 s, peak 27.24 GB)
    SIGNOFF PASS acetate_pim_power_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults   (27 min 30 s, peak 26.30 GB)
    SIGNOFF PASS acetate_pim_rect: 30 passed; not applicable: antenna, rebuilt, levels, faults   (27 min 23 s, peak 26.29 GB)
    SIGNOFF PASS acetate_pim_rect_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults   (25 min 49 s, peak 26.07 GB)

The two configurations of release 3.0 ran with ``--release`` (the release bars: nothing may be
open); the other nine ran without options. Release 2.3's two configurations now carry the
``power_mw`` goals, and their goal lines read ``bench_core_cycles_per_packet`` 3 (at most 3), ``die_area_um2`` 36439 (at most 36550), ``power_mw`` 32.084 (at most 46) (``acetate_pim_power``); ``bench_core_cycles_per_packet`` 3 (at most 3), ``die_area_um2`` 36439 (at most 36550), ``power_mw`` 26.926 (at most 38.5) (``acetate_pim_power_1000``). Release 3.0's read ``bench_core_cycles_per_packet`` 3 (at most 3), ``die_area_um2`` 27442 (at most 27450), ``power_mw`` 31.72 (at most 46) (``acetate_pim_rect``); ``bench_core_cycles_per_packet`` 3 (at most 3), ``die_area_um2`` 27442 (at most 27450), ``power_mw`` 26.625 (at most 38.5) (``acetate_pim_rect_1000``).
No step was resumed or reused: the target ran once from an empty build folder
(``build/signoff_all/20261224_212404/results.txt`` in the clone). The first run took longer than
the rest because it ran beside the layouts.

Earlier releases
----------------

The clone built every release from an empty build folder with the flow as it stands at 960df22.
Every final DEF and release 2.3's GDS are MD5-identical to the recorded ones, and release 3.0's
equal the layout that the working tree rebuilt from the committed files (``runs/rect_die.rst``,
run 7):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Release
     - Recorded (MD5)
     - Fresh clone of 960df22 (MD5)
   * - 1.0 (``build/flow/final.def``)
     - 954353fd241e590c866ab2166b0c7550
     - 954353fd241e590c866ab2166b0c7550
   * - 1.1 (``build/eco1/flow/final.def``)
     - 2b3b704e307e325b00bfc6f9d5a68ff2
     - 2b3b704e307e325b00bfc6f9d5a68ff2
   * - 2.0 (``build/fast/flow/final.def``)
     - f949fede483e72a88ea214d96feca202
     - f949fede483e72a88ea214d96feca202
   * - 2.1 (``build/spare/flow/final.def``)
     - c14ef24fc64d382f6473d96a7ebe6196
     - c14ef24fc64d382f6473d96a7ebe6196
   * - 2.2 (``build/eco2/flow/final.def``)
     - 13c4e22366b040d4d24b4e314e51d649
     - 13c4e22366b040d4d24b4e314e51d649
   * - 2.3 (``build/power/flow/final.def``)
     - e7cf93e0fb031c03b5d501e44db35431
     - e7cf93e0fb031c03b5d501e44db35431
   * - 2.3 (``build/power/flow/final.gds``)
     - b720270472e9fa8a04d55fcc21aec91b
     - b720270472e9fa8a04d55fcc21aec91b
   * - 3.0 (``build/rect/flow/final.def``)
     - 2dd3c215d75e1b550c455785bbd77f06
     - 2dd3c215d75e1b550c455785bbd77f06
   * - 3.0 (``build/rect/flow/final.gds``)
     - d88a992527405a6f1a3754731c4510a9
     - d88a992527405a6f1a3754731c4510a9

Runs of the new configurations
------------------------------

In the working tree after commit 5222cc3, one at a time, on the layout of run 4
in ``runs/rect_die.rst``::

    SIGNOFF PASS acetate_pim_rect: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (--record, 30 min 11 s)
    SIGNOFF PASS acetate_pim_rect_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (--record, 30 min 10 s)

The two runs wrote the configurations' first rows of ``runs/signoff.csv``. Figures: 1.2 GHz bin
power 31.72 mW (macros 25.75 mW), setup +47.1 ps full and +272.2 ps reduced at SS, hold +5.7 ps at
FF, IR 0.42 %; 1.0 GHz bin power 26.63 mW (macros 21.63 mW), setup +125.5 ps full and +350.6 ps
reduced at SS, hold +5.7 ps at FF, IR 0.35 %. Both power goals (46.0 and 38.5 mW) and the die
goal (27,442 against 27,450 um2) are met.

The release's layout is the one that the committed files rebuild (run 7 in ``runs/rect_die.rst``,
final DEF 2dd3c215..., GDS d88a9925...). It was signed off again with ``--record``, with the same
figures::

    SIGNOFF PASS acetate_pim_rect: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (30 min 52 s)
    SIGNOFF PASS acetate_pim_rect_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (28 min 10 s)

Before that, on run 4's layout (final DEF 434ae45d...), with the release bars, through the make targets that keep the verdicts (``make
signoff-acetate_pim_rect SIGNOFF_OPTIONS=--release`` and the same for the 1.0 GHz bin), on the
same files after commit 70fb314::

    SIGNOFF PASS acetate_pim_rect: 30 passed; not applicable: antenna, rebuilt, levels, faults   (24 min 53 s)
    SIGNOFF PASS acetate_pim_rect_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults   (25 min 24 s)

Nothing was open. The goal lines read ``die_area_um2`` 27442 (at most 27450) in both,
``power_mw`` 31.72 (at most 46) and 26.625 (at most 38.5). The first target run again printed
``reused: inputs unchanged since SIGNOFF PASS acetate_pim_rect: 30 passed`` and took 5 s.

Our scripts and views on release 3.0
------------------------------------

In both bins, in the working tree (``make rect-scripts``, ``make rect-views``, ``make
rect-views-check``, ``make rect-lef-pins``)::

    PASS full insertion 323.3 ps, limit 350 ps
    PASS full skew 25.2 ps, limit 80 ps
    PASS full macro ...             (every macro pin in both modes)
    PASS SLVT share 7.06 %, limit 25 %
    spare check: pass
    SCAN PASS                       (16 chains, 10,337 chained flops, 138 spare flops on none)
    XPROP PASS
    eco2: 2 of 2 natclear runs passed on build/rect/flow/final.v at 0.8333 ns
    eco2: 2 of 2 natclear runs passed on build/rect/bin_1000/final.v at 1 ns
    PASS views check, 0 failures    (bin_1200 and bin_1000)

The views of both bins are in ``build/rect/views``. GDS, LEF, netlist and both SPEFs are equal
between the bins. The LEF's 552 ``s_axis_*`` pins and their shapes equal release 1.1's. The
fresh clone's ``make signoff`` ran the same steps (``rect-scripts``, ``rect-views``,
``rect-views-check``, ``rect-lef-pins``) on its own layout, and they passed with the same
lines: insertion 323.3 / 321.3 ps, skew 25.2 ps, every macro pin before the registers' mean,
SLVT 7.06 %, routed utilization 59.9 %, the spare check, SCAN PASS, XPROP PASS, both natclear
runs in both bins, ``PASS views check, 0 failures`` in both bins, and ``PASS lef pins: every pin
has the same shapes`` (552 pins).

CI
--

``.ci/run`` with HOME unset, in a fresh clone of a8b3018 on an otherwise idle machine: 52 steps
passed in 29 min 24 s, over the 20 minutes aimed at. Every configuration has its ``lock,design,bench``
and ``--early`` run, and the rectangle's flow runs through spare creation with its floorplan,
scan and spare check, the check's failing case and the equivalence proof. The six lanes took
1,629, 1,177, 587, 1,764, 1,386 and 1,337 s of step time. One early run takes 266 s and about
1,080 CPU seconds alone (``acetate_pim_rect``), so the eleven need about 11,900 CPU seconds, more
than 13 minutes of the machine's 15 cores, and under load each took 335 to 635 s. Stopping the
flows of releases 1.0, 2.0 and 2.1 after their pin stage would save about 3 minutes, so CI keeps
them. CI was not run again in the release's clone: the machine was busy with ``make signoff`` all
session. The repository's CI on commit 960df22 passed in 1,730 s (28 min 50 s), a figure of a
machine we do not control, so CI under 20 minutes stays open.
