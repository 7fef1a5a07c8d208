Runs
====

One row per run that reached a stage worth recording. Figures are from the run's own reports;
a record (``runs/NAME.rst``) gives the cause and fix for each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS full (ps)
     - TNS full (ns)
     - WNS reduced (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``cts_tree_roots`` (tree from the joins, placement estimate)
     - ec15e5b+
     - clock tree
     - 62.1 (flow constraints)
     - 0.0
     -
     - 10.0 (flow constraints)
     -
     -
     -
     -
   * - ``first_route``
     - ec15e5b+
     - detailed route, 4 markers
     - 65.4 (flow constraints)
     - 0.0
     -
     - -1.8 (flow constraints)
     - 0
     - 4
     -
     -
   * - ``first_signoff`` (first GDS)
     - ec15e5b+
     - GDS
     - 73.5
     - 0.0
     - 306.1
     - -16.4
     - 0
     - 0
     - 43,087
     - 7,001
   * - ``first_signoff`` (port buffers, flat adjustment, first ECO)
     - ec15e5b+
     - GDS and ECO
     - 73.6
     - 0.0
     - 314.8
     - 2.5
     - 7
     - 0
     - 43,256
     - 7,033
   * - ``eco_hold`` (split adjustment, checked ECO)
     - ed5b187+
     - GDS and ECO
     - 34.9
     - 0.0
     - 314.8
     - 7.2
     - 0
     - 0
     - 42,456
     - 6,941
   * - ``trial_synthesis`` (MAX_INNER_OFFSET 96, 128, 144)
     - 420cc9c
     - synthesis
     -
     -
     -
     -
     -
     -
     - 32,224 / 33,517 / 33,899
     - 13,395 / 13,617 / 13,671
   * - ``first_full_signoff`` (MAX_INNER_OFFSET 144, whole sign-off)
     - 4424476
     - GDS, ECO, whole sign-off
     - 57.5
     - 0.0
     - 313.5
     - 2.7
     - 0
     - 0
     - 43,087
     - 7,007
   * - ``signoff_pass`` (whole sign-off, SIGNOFF PASS)
     - baa561a
     - GDS, ECO, whole sign-off
     - 57.5
     - 0.0
     - 313.5
     - 2.7
     - 0
     - 0
     - 43,087
     - 7,007
   * - ``outline_52`` (52% outline, match pins split over both notch edges)
     - 6f72aef-
     - GDS and ECO; floorplan check failed (pins 3.1 um from a macro)
     - 48.2 (flow, extracted)
     - 0.0
     - 315.6 (flow, extracted)
     - 4.6 (flow, extracted)
     - 0
     - 0
     - 43,711
     -
   * - ``outline_52`` (every match data pin on the notch's south edge, ECO guard 3 ps)
     - 6f72aef
     - GDS, ECO, whole sign-off (SIGNOFF PASS)
     - 111.0
     - 0.0
     - 347.1
     - 1.3
     - 0
     - 0
     - 43,981
     - 7,063
   * - ``outline_52`` (ECO guard 5 ps, whole sign-off with --record)
     - ab1e1dd
     - GDS, ECO, whole sign-off (SIGNOFF PASS)
     - 111.0
     - 0.0
     - 347.1
     - 3.9
     - 0
     - 0
     - 44,007
     - 7,065
   * - ``views`` (hand-off views and read-back on the 52% outline)
     - ab1e1dd
     - views built and read back
     -
     -
     -
     -
     -
     -
     -
     -
   * - ``release_1_0`` (make signoff in a fresh clone beside the locked limits)
     - eed0ad5
     - synthesis to GDS, ECO, whole sign-off (SIGNOFF PASS, lock checked), own scripts
     - 111.0
     - 0.0
     - 347.1
     - 3.9
     - 0
     - 0
     - 44,007
     - 7,065
   * - ``release_1_0`` (signoff run --release, views and read-back in the same clone)
     - eed0ad5
     - release run (SIGNOFF PASS), views built and read back
     - 111.0
     - 0.0
     - 347.1
     - 3.9
     - 0
     - 0
     - 44,007
     - 7,065
   * - ``eco1_status`` (ECO 1 on release 1.0's routed database, whole sign-off with --record)
     - 5922093
     - cone copied, placed, routed, timed; whole sign-off (SIGNOFF PASS, frozen 6 of 6), own scripts
     - 111.0
     - 0.0
     - 347.1
     - 3.8
     - 0
     - 0
     - 44,008
     - 7,065
   * - ``release_1_1`` (make signoff in a fresh clone beside the locked limits: both releases)
     - 6e77610
     - release 1.0 and ECO 1 to GDS, both whole sign-off runs (SIGNOFF PASS, lock and record checked), own scripts
     - 111.0
     - 0.0
     - 347.1
     - 3.8
     - 0
     - 0
     - 44,008
     - 7,065
   * - ``release_1_1`` (signoff run --release of ECO 1, views and read-back in the same clone)
     - 6e77610
     - release run (SIGNOFF PASS), views built and read back
     - 111.0
     - 0.0
     - 347.1
     - 3.8
     - 0
     - 0
     - 44,008
     - 7,065
   * - ``fast_baseline`` (release 1.1's routed layout timed under the 1.2 GHz grade's constraints)
     - f017f10
     - timing only, no new layout
     - -62.0
     - -3.0
     - 226.3
     - 4.7
     -
     -
     - 44,008
     - 7,065
   * - ``fast_layout`` run 1 (grade: LVT registers, SLVT repair; whole sign-off, its recorded rows later replaced by run 2's)
     - f017f10
     - synthesis to GDS, one ECO round, whole sign-off (SIGNOFF PASS); m_axis_aclk 90 ps early
     - 90.4
     - 0.0
     - 271.5
     - 4.9
     - 0
     - 0
     - 47,666 (our count)
     - 7,450
   * - ``fast_layout`` run 2 (grade: forwarded clock on a deeper net; whole sign-off with --record)
     - 8f6ff8c
     - clock tree to GDS, one ECO round, whole sign-off (SIGNOFF PASS, 28 passed)
     - 79.4
     - 0.0
     - 260.5
     - 5.7
     - 0
     - 0
     - 47,723
     - 7,457
   * - ``release_2_0`` (make signoff in a fresh clone beside the locked limits: all three configurations)
     - 3a10f1f
     - releases 1.0, 1.1 and the grade to GDS, three whole sign-off runs (SIGNOFF PASS, lock and record checked), own scripts
     - 79.4
     - 0.0
     - 260.5
     - 5.7
     - 0
     - 0
     - 47,723
     - 7,457
   * - ``release_2_0`` (signoff run --release of the grade, views and read-back in the same clone)
     - 3a10f1f
     - release run (SIGNOFF PASS), views built and read back
     - 79.4
     - 0.0
     - 260.5
     - 5.7
     - 0
     - 0
     - 47,723
     - 7,457
   * - ``spare_base`` layout 1 (spare stage after scan stitching; spare check after every stage)
     - 652429a
     - detailed route; the spare check failed on the reach (halo sites counted), no spare moved
     - 
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 
   * - ``spare_base`` layout 2 (check reads the floorplan's free sites; ECO round; GDS)
     - 652429a
     - GDS; spare check passes after every stage; flow reports 48.2 / 269.6 ps setup, 5.2 ps hold
     - 48.2 (flow)
     - 0.0
     - 269.6 (flow)
     - 5.2 (flow)
     - 0
     - 0
     - 48,487
     - 7,589
   * - ``spare_base`` sign-off of the 1.2 GHz bin (whole run, no record yet)
     - 652429a
     - whole sign-off: 29 passed, record failed (no row)
     - 51.3
     - 0.0
     - 271.7
     - 3.9
     - 0
     - 0
     - 48,487
     - 7,589
   * - ``spare_base`` sign-off of both bins with --record (1.0 GHz, then 1.2 GHz)
     - fcaf95f
     - SIGNOFF PASS in both bins, 29 passed each; figures at 1.0 GHz: 151.1 / 350.1 ps setup, 3.9 ps hold
     - 51.3
     - 0.0
     - 271.7
     - 3.9
     - 0
     - 0
     - 48,487
     - 7,589
   * - ``release_2_1`` (make signoff in a fresh clone beside the locked limits: all five configurations)
     - 79081c7
     - releases 1.0, 1.1, 2.0 and 2.1 to GDS, five whole sign-off runs (SIGNOFF PASS, lock and record checked), own scripts
     - 51.3
     - 0.0
     - 271.7
     - 3.9
     - 0
     - 0
     - 48,487
     - 7,589
   * - ``release_2_1`` (signoff run --release of both bins, views of both bins and read-back in the same clone)
     - 79081c7
     - release runs (SIGNOFF PASS), views built and read back, LEF pins equal to release 1.1's
     - 51.3 (151.1 at 1.0 GHz)
     - 0.0
     - 271.7 (350.1 at 1.0 GHz)
     - 3.9
     - 0
     - 0
     - 48,487
     - 7,589
   * - ``eco2_metal`` ECO 2 on release 2.1's routed database (connect, route of the touched nets, splice)
     - c9f9096
     - 18 nets rerouted on M2 to M5, 0 routing markers; sign-off frozen 9 of 9 (M6, M7, V5, V6 unchanged) and equiv 6 of 6
     - 48.2 (flow)
     - 0.0
     - 269.6 (flow)
     - 5.2 (flow)
     - 0
     - 0
     - 48,487
     - 7,589
   * - ``eco2_metal`` sign-off of the 1.2 GHz bin, timing, layout and decks only
     - 138262f
     - 19 passed (SIGNOFF PARTIAL)
     - 51.3
     - 0.0
     - 271.7
     - 4.8
     - 0
     - 0
     - 48,487
     - 7,589
   * - ``eco2_metal`` sign-off of the 1.2 GHz bin with --record (whole run)
     - 9c157cf
     - SIGNOFF PASS, 29 passed; power 56.5 mW, IR 0.90 %
     - 51.3
     - 0.0
     - 271.7
     - 4.8
     - 0
     - 0
     - 48,487
     - 7,589
   * - ``eco2_metal`` sign-off of the 1.0 GHz bin with --record (whole run)
     - 2503102
     - SIGNOFF PASS, 29 passed; power 47.3 mW, IR 0.75 %
     - 149.3
     - 0.0
     - 350.1
     - 4.8
     - 0
     - 0
     - 48,487
     - 7,589
   * - ``release_2_2`` (make signoff in a fresh clone beside the locked limits: all seven configurations)
     - e9bb9a0
     - releases 1.0, 1.1, 2.0, 2.1 and 2.2 to GDS, seven whole sign-off runs (SIGNOFF PASS, lock and record checked), own scripts, views of 2.2 read back
     - 51.3 (149.3 at 1.0 GHz)
     - 0.0
     - 271.7 (350.1 at 1.0 GHz)
     - 4.8
     - 0
     - 0
     - 48,487
     - 7,589
   * - ``release_2_2`` (signoff run --release of both bins in the same clone)
     - e9bb9a0
     - release runs (SIGNOFF PASS, 30 passed each, nothing open)
     - 51.3 (149.3 at 1.0 GHz)
     - 0.0
     - 271.7 (350.1 at 1.0 GHz)
     - 4.8
     - 0
     - 0
     - 48,487
     - 7,589
   * - ``power_die`` first layout of the low-power die (make power-layout, flow report)
     - 434f44b
     - GDS, no ECO round needed; macro pins 237 to 283 ps, all no later than the registers' mean
     - 65.3
     - 0.0
     - 269.6
     - 6.0
     - 0
     -
     - 47,642
     -
   * - ``power_die`` sign-off of the 1.2 GHz bin with --record (whole run)
     - 4be2363
     - SIGNOFF FAIL at the design file's limit of twelve bench runs only, 28 passed; power 32.08 mW, IR 0.66 %; peak memory 27.4 GB
     - 68.0
     - 0.0
     - 271.8
     - 4.9
     - 0
     - 0
     - 47,642
     - 7,456
   * - ``release_2_3`` (make signoff in a fresh clone beside the locked limits: all nine configurations)
     - 52d50cf
     - layouts of releases 1.0 to 2.3, seven whole sign-off runs SIGNOFF PASS, the two new ones refused (``--release`` with ``--record``), own scripts and 2.3's views passed
     - 68.0 (2.3, 1.2 GHz)
     - 0.0
     - 271.8
     - 4.9
     - 0
     - 0
     - 47,642
     - 7,456
   * - ``rect_die`` trial placement of the rectangle, no spares, digest block abutting the translation macros
     - c4d9b03+
     - placement; our utilization script stopped (die read as an L)
     - 123.2 (placed, ideal clocks)
     -
     - 257.3 (placed)
     - 16.7 (placed)
     -
     -
     -
     -
   * - ``rect_die`` first full run (digest block 0.026 um from the last translation macro)
     - c4d9b03+
     - detailed route, 2 markers (M4 spacing between the macro blocks)
     - 10.3 (flow, global route)
     -
     -
     -
     -
     - 2
     -
     -
   * - ``rect_die`` gap of 1.0 um between the macro blocks
     - c4d9b03+
     - spare plan stopped (the gap read as a macro channel)
     -
     -
     -
     -
     -
     -
     -
     -
   * - ``rect_die`` routed layout (gap 0.5 um; hold ECO buffers an output port after its driver)
     - 5222cc3+
     - GDS, one ECO round; spare, scan, four-state, natclear, floorplan and view checks pass in both bins
     - 49.6 (flow, extracted)
     - 0.0
     - 270.3 (flow, extracted)
     - 5.4 (one corner a session)
     - 0
     - 0
     - 47,626
     -
   * - ``rect_die`` sign-off of the 1.2 GHz bin with --record (whole run)
     - 5222cc3+
     - SIGNOFF PASS, 29 passed; power 31.72 mW, IR 0.42 %; 30 min 11 s
     - 47.1
     - 0.0
     - 272.2
     - 5.7
     - 0
     - 0
     - 47,626
     - 7,471
   * - ``rect_die`` sign-off of the 1.0 GHz bin with --record (whole run)
     - 5222cc3+
     - SIGNOFF PASS, 29 passed; power 26.63 mW, IR 0.35 %; 30 min 10 s
     - 125.5
     - 0.0
     - 350.6
     - 5.7
     - 0
     - 0
     - 47,626
     - 7,471
   * - ``rect_die`` run 6, port branch reach 120 um for the forwarded clocks (not adopted)
     - 5222cc3+
     - final layout and ECO in ``build/rect/try``; forwarded clocks -55.0 / -34.4 ps at SS (run 4: -67.4 / -40.9)
     - 39.1 (flow, global route)
     - 0.0
     -
     -
     - 0
     - 0
     -
     -
   * - CI (``.ci/run``, HOME unset, fresh clone on an otherwise idle machine)
     - a8b3018
     - 52 steps passed in 29 min 24 s, over the 20 minutes aimed at
     -
     -
     -
     -
     -
     -
     -
     -
   * - ``release_3_0`` release runs of both bins (``make signoff-NAME SIGNOFF_OPTIONS=--release``, working tree)
     - 70fb314
     - SIGNOFF PASS, 30 passed each, nothing open; 24 min 53 s and 25 min 24 s; run again: reused in 5 s
     - 47.1 (1.2 GHz) / 125.5 (1.0 GHz)
     - 0.0
     - 272.2 / 350.6
     - 5.7
     - 0
     - 0
     - 47,626
     - 7,471
   * - ``rect_die`` run 7, the layout rebuilt from the committed files, both bins with --record (whole runs)
     - 85ec00b
     - final DEF 2dd3c215... as in a fresh clone; SIGNOFF PASS, 29 passed each; 30 min 52 s and 28 min 10 s; figures equal run 4's
     - 47.1 / 125.5
     - 0.0
     - 272.2 / 350.6
     - 5.7
     - 0
     - 0
     - 47,626
     - 7,471
   * - ``release_3_0`` (make signoff in a fresh clone beside the locked limits: all eleven configurations)
     - 960df22
     - layouts of releases 1.0 to 3.0 at their recorded checksums, eleven whole sign-off runs SIGNOFF PASS (3.0's with --release, 30 passed each), own scripts and views passed; 326 min 25 s
     - 47.1 / 125.5 (3.0)
     - 0.0
     - 272.2 / 350.6
     - 5.7
     - 0
     - 0
     - 47,626
     - 7,471
   * - ``rect_hand_off`` run 1, the mux gates' latency before the tree
     - 7ad3aad+
     - global route: overflow 1 (M5, parser logic at (34.8, 49.0) um); placement SLVT 1.43 %
     - 51.5 (placement)
     - 0.0
     - 248.8 (placement)
     - 16.4 (placement)
     - 1
     -
     - 38,254
     - 6,748
   * - ``rect_hand_off`` run 4, routability-driven placement, repairs aiming at zero
     - 7ad3aad+
     - final layout, ECO 1 round; not adopted (setup +17.8 ps in our report)
     - 17.8 (our report)
     - 0.0
     - 101.8
     - 6.3 (our report)
     - 0
     - 0
     -
     -
   * - ``rect_hand_off`` run 5, 30 ps in hand at the tree and global route, both bins with --record (whole runs)
     - 7ad3aad+
     - final DEF 1ce88e6b...; SIGNOFF PASS, 29 passed each; 26 min 44 s and 33 min 1 s
     - 67.9 (1.2 GHz) / 102.1 (1.0 GHz)
     - 0.0
     - 102.1 / 102.1
     - 4.7
     - 0
     - 0
     - 47,031
     - 7,421
   * - ``rect_hand_off`` run 6, the ECO rounds' hold guard at 8 ps, both bins with --record (whole runs)
     - f8beb97
     - final DEF b691841e..., GDS ba20f216...; SIGNOFF PASS, 29 passed each; 24 min 12 s and 19 min 31 s
     - 67.9 (1.2 GHz) / 102.1 (1.0 GHz)
     - 0.0
     - 102.1 / 102.1
     - 7.8
     - 0
     - 0
     - 47,046
     - 7,422
   * - ``rect_hand_off`` CI of the reduced head (fresh clone, otherwise idle machine)
     - f8beb97
     - 35 steps passed in 11 min 8 s
     -
     -
     -
     -
     -
     -
     -
     -
   * - ``hreset_mend`` run 1, the mend's netlist with the pin stage's own centre of registers
     - 69433c6+
     - pin stage: 127 south-edge pins moved by up to 3.3 um (discarded)
     -
     -
     -
     -
     -
     -
     -
     -
   * - ``hreset_mend`` run 3, the mend's netlist with release 3.0's pins, both bins with --record
       (whole runs)
     - 1a24bf6
     - final DEF a9c20b3c..., GDS b095155f...; SIGNOFF PASS, 29 passed each; 15 min 55 s and
       16 min 49 s
     - 66.3 (1.2 GHz) / 99.3 (1.0 GHz)
     - 0.0
     - 99.3 / 99.3
     - 6.0
     - 0
     - 0
     - 47,908
     - 7,577
   * - ``hreset_mend`` sign-off lock, design, bench, coverage and mutants of ``acetate_pim_rect``
     - 69433c6+
     - 5 passed; mutants 100 %, control 90 % (survivors 98, 99)
     -
     -
     -
     -
     -
     -
     -
     -
   * - ``hreset_mend`` CI of the head with the mend (fresh clone, otherwise idle machine)
     - f2aad90
     - 38 steps passed in 11 min 39 s
     -
     -
     -
     -
     -
     -
     -
     -
   * - ``hreset_mend`` make signoff of the head (fresh clone, six configurations)
     - f2aad90
     - 46 steps passed in 131 min 21 s; six SIGNOFF PASS, the rectangle's with --release; peak
       29.53 GB
     - 66.3 (1.2 GHz) / 99.3 (1.0 GHz)
     - 0.0
     - 99.3 / 99.3
     - 6.0
     - 0
     - 0
     - 47,908
     - 7,577
