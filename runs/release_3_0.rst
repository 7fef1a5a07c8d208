Release 3.0
===========

Release 3.0 is the rectangular die: release 2.3's function, sources and netlist on a rectangle
of 143.964 x 190.62 um with the L's height and west edge, the match output on the east edge and
the macros in one band along the north edge (``runs/rect_die.rst``). It is signed off at 1.2 GHz
(``acetate_pim_rect``) and at 1.0 GHz (``acetate_pim_rect_1000``) on one netlist, DEF and GDS.
The release run will clone the release commit into a fresh folder beside the specification's
locked limits, so that the lock check runs, with an empty build folder, and run ``make signoff``
there for all eleven configurations. None of that has been run yet. The sections below say what
is to be recorded, and what the working tree shows so far.

Verdicts
--------

To be recorded: the eleven verdict lines of the fresh clone's ``make signoff``, its time and exit
code, the time and peak memory of each whole run, and whether any step was reused on a resume.
The configurations are ``acetate_pim``, ``acetate_pim_eco1``, ``acetate_pim_fast``,
``acetate_pim_spare``, ``acetate_pim_spare_1000``, ``acetate_pim_eco2``,
``acetate_pim_eco2_1000``, ``acetate_pim_power``, ``acetate_pim_power_1000``,
``acetate_pim_rect`` and ``acetate_pim_rect_1000``. Release 2.3's two configurations now carry
the ``power_mw`` goals, so their goal lines come from this run too.

Earlier releases
----------------

To be compared: the final DEFs of releases 1.0 to 2.3 and release 2.3's GDS rebuilt in the fresh
clone, against the recorded checksums.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Release
     - Recorded (MD5)
     - Working tree's build folder (MD5)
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
   * - Fresh clone of release 3.0
     - to be recorded
     - to be recorded

The working tree's files were not rebuilt after this release's changes to the shared stages and
scripts, so their checksums show only that the build folder still holds the recorded layouts.
What has been shown after the changes is that the floorplan, macro and pin databases of releases
1.0, 2.0, 2.1 and 2.3 rebuild byte for byte, and that every script output on the L layouts is
unchanged.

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
between the bins. The LEF's 552 ``s_axis_*`` pins and their shapes equal release 1.1's. To be
recorded: the same in the fresh clone.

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
them. To be recorded: CI in the release's fresh clone.
