First detailed route
====================

The first detailed route closed with four markers, which no stock block
leaves and sign-off allows none of::

    violation type: Metal Spacing
        srcs: net:m_axis_tdata[9] net:VSS
        bbox = (101.1920, 96.9560) - (101.2480, 97.1000) on Layer M7
    violation type: Metal Spacing
        srcs: net:_10877_ inst:u_core.u_translated.g_way\[0\].u_sram.u_macro
        bbox = (124.8040, 46.0800) - (124.8280, 46.1280) on Layer M4

Cause and fix
-------------

- Two ``m_axis_tdata`` pins on the notch's south edge stood 0.056 um from an
  M7 supply strap. The pin placement kept a track one minimum spacing plus
  one width from a strap, but a strap is wide metal, which the kit spaces
  0.072 um from anything on M4 to M7. The pin tracks now keep
  ``pin_strap_spacing`` (0.072 um) plus half a pin width from every strap.
- The inner digest macros sat on top of the translated ones with no gap.
  Their lowest pin is 0.048 um above the macro edge, so the wire into it
  broke the corner spacing to the obstruction of the macro below. The
  stacked macros are now 0.96 um apart (``digest_stack_gap``).

.. list-table::
   :header-rows: 1

   * - Run
     - Markers
     - Setup at SS, flow constraints (ps)
   * - First route
     - 4
     - 65.4
   * - With both fixes
     - 0
     - 73.5

Detailed routing took 4 to 12 s on 8 threads.
