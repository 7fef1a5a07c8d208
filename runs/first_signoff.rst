First sign-off checks of the routed block
=========================================

The first layout that reached GDS was given to the sign-off command's
placement, routing, antenna, clock, slack and electrical checks. Placement
and routing passed, antennas do not apply to ASAP7, and three checks
failed::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 56 ports meet logic with no buffer or pad between: clk_hi, clk_lo, clk_sel, haddr[10], haddr[11] and 51 more
    FAIL  slack        47 of 54 items passed
            fail hold/full/FF: -0.014897 ns (at least 0), scan_in[15] to u_regs.counters[37]$_SDFF_PP0_/SI; 3 of 21446 endpoints miss
            fail hold/shift/FF: -0.002171 ns (at least 0), scan_in[7] to u_core.u_front.u_ingress.beat1_data[528]$_DFF_P_/SI; 1 of 21586 endpoints miss
    FAIL  clocks       18 of 21 items passed
            fail tree/full: clk_hi, clk_lo: drives 12 registers with no tree between

Cause and fix
-------------

- Synthesis buffers most ports, but not all, and the placement stage
  added none. It now runs ``buffer_ports`` on inputs and outputs, and puts
  an SLVT buffer on each clock input, which ``buffer_ports`` leaves out.
  The ``clk_hi`` and ``clk_lo`` buffers also give the mux legs' twelve
  falling-edge flops their tree. They cost 11 ps of the port driver and
  trunk budget.
- The hold misses are all scan inputs. The flow constraints time
  ``scan_in`` against ``scan_clk``, the mode constraints against the core
  or host clock, so no repair in the flow saw these checks. They are left
  to the ECO (record of the hold ECO) until the flow constraints time
  ``scan_in`` as the modes do.
- With 774 more buffers by the west edge, the next global route ended
  with 7 gcell edges over the adjusted capacity, at the mouth of the
  translation macros' east channel. The router keeps a quarter of M2 and
  M3 for pin access, and now a tenth of M4 to M7, which need room only for
  vias. The overflow check of the global route stage fails on anything
  above 0 (seen to fail on that route).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Unbuffered ports
     - Clock ports without a tree
     - Worst hold at FF (ps)
     - Global route overflow
     - Setup at SS (ps)
   * - First routed layout
     - 56
     - 2
     - -14.9
     - 0
     - 85.3
   * - Port buffers, flat 0.25 adjustment, first ECO
     - 0
     - 0
     - 2.4
     - 7
     - 90.1
   * - Split adjustment, first ECO
     - 0
     - 0
     - -2.0
     - 0
     - 49.0

Setup and hold are sign-off's, every mode, on its own extraction. The first
ECO repaired hold in one session over all modes and corners. The third
row's misses were three ``s_axis_tdata`` inputs that it had read as met,
which led to the ECO of the hold ECO record. Setup moved by 40 ps between
the last two rows because the worst path changed, from an ingress packet
register into the parser to a parser stage with a fanout of 56 behind its
clock gate, whose tree branch is 35 ps later than the capture's.
