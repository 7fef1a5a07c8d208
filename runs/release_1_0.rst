Release 1.0
===========

Release 1.0 is the layout of commit eed0ad5. We cloned that commit into a fresh folder beside the
specification's locked limits, so the lock check runs, with an empty build folder. In that clone we
ran ``make signoff``, then ``signoff run signoff/acetate_pim.toml --release``, then ``make views``,
``make views-check`` and ``make views-check-bad``. The commits after eed0ad5 change only documents,
run records and ``tools/README.rst``, none of which the flow or the sign-off command reads.

Verdicts
--------

``make signoff`` (synthesis, layout, ECO, whole sign-off run, our own scripts; 21 min 41 s)::

    PASS  lock         2 of 2 items passed
    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS acetate_pim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/acetate_pim.toml --release`` (16 min 33 s)::

    figures: bench_core_cycles_per_packet=3 synth_cells=34510 die_area_um2=36439 core_area_um2=35619
      cell_area_um2=7064.8 wire_length_um=4.037e+05 power_mw=46.272 period_ns=1 setup_slack_ns=0.11101
      hold_slack_ns=0.003851 timed_endpoints=65340 exceptions=30 excepted_endpoints=2630 max_delays_ns=16.6
    SIGNOFF PASS acetate_pim: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is open: ``signoff/pending`` is empty and no check failed. The routed DEF of the clone is
byte for byte the one of the working tree's run in ``runs/outline_52.rst`` (MD5 954353fd...), so
every figure of that record holds for the release.

Our own scripts in ``make signoff``: core skew 39.3 ps and insertion 304.3 / 303.0 ps in ``full`` /
``reduced`` (limits 80 and 350 ps), SLVT share 1.22 % (limit 25 %), utilization 57.9 % routed over
the L (52.0 % at the floorplan), scan shift through all sixteen chains with the functional clocks
toggling and parked (``SCAN PASS``), and the four-state check on the routed netlist (``XPROP PASS``,
no unknown in 14,187 samples).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, full / reduced / shift
     - +111.0 / +347.1 / +347.1 ps, TNS 0
   * - Hold at FF, full / reduced / shift
     - +4.6 / +5.3 / +3.9 ps
   * - Hold at SS, every mode
     - +35.7 ps
   * - Die bounding box
     - 191.16 x 190.62 um, 36,439 um2 (limit 36,550)
   * - Placed cells, cell area
     - 44,007, 7,065 um2
   * - Wire length
     - 403,703 um
   * - Power, workload at TT
     - 46.3 mW (41.8 mW macros, estimate)
   * - Static drop per rail, fed at the M7 pins
     - 0.62 %
   * - DRC, router violations, LVS
     - 0, 0, clean
   * - Coverage, mutants
     - 100 % lines and branches; 30 of 30 over all, 18 of 20 in control

Views
-----

``make views`` built every view in 75 s into ``build/views/``: the merged GDS with its SRAM note,
the abstract LEF, the six timing models (three modes at SS and FF), the routed netlist, the SS and
FF SPEF and the three top-level SDCs. ``make views-check`` read them back in fresh sessions::

    PASS outline: LEF SIZE 191.16 x 190.62 um, GDS outline box 191.16 x 190.62 um
    PASS pins: 811 signal pins on M4 M5 M6 M7 and 36 supply shapes (VDD on M7 VSS on M7) found in the GDS at their LEF place
    PASS ports: netlist and LEF have the same 811 ports and directions
    PASS timing full SS: 2958 port checks (...), model minus flat from -1.19 to 0.01 ps
    PASS timing full FF: 2958 port checks (...), model minus flat from -2.66 to 0.01 ps
    PASS timing shift FF: 2958 port checks (...), model minus flat from -2.58 to 0.01 ps
    PASS views check, 0 failures

``make views-check-bad`` failed the read-back as it must, on a LEF with one pin moved
(``FAIL pins``) and on a model with one arc shortened by 5 ps (``FAIL timing full SS``). Its report
equals the working tree's on the same layout. ``runs/views.rst`` describes each view and the
tolerances.

Not run or not checked
----------------------

- The views were not read into a top-level flow. The SDCs were read on the block alone, and the
  models' clock-tree, pulse-width and pin-capacitance data were not compared.
- The GDS holds the SRAMs as empty cells, so no DRC or LVS covers them. DRC ran on 80 of the die's
  400 windows.
- SRAM paths, macro power and drop are estimates on typical-only views, and the drop is fed at the
  block's M7 pins.
- The ``testmode`` run fails in four-state simulation (listed in the README), and the unit benches
  were not part of these runs. CI runs them.
