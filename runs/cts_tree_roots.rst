Clock tree from the mux joins
=============================

The first tree was built from the clock sources that the constraints
define. The builder then treats ``clk_hi`` as one clock from its port,
buffers the leg in front of the ``clk_hi`` gate and not the one in front of
the ``clk_lo`` gate, and hangs the eight SRAMs on a tree of their own. Its
own estimate was 359 to 378 ps from the port, with paths 3 to 16 cells
deep.

The next build, from the joins, then chased a clock gating check of
``test_mode`` against ``scan_clk`` on the core join, which the flow
constraints leave free, and put in 6,700 hold buffers::

    u_clock_mux.u_join/C2 (AO222x2_ASAP7_75t_SL)  ...  -4847.72 (VIOLATED)

The router's own lines for both builds are kept with the tool notes in
``tools/log_excerpts``.

Cause and fix
-------------

- The tree is now built against two clocks that exist for the build alone,
  on the outputs of ``u_clock_mux.u_join`` and ``u_hclk_mux.u_join``, and
  deleted before the constraints are read again with the tree in place.
  Both rate modes share every cell below the core join.
- The gating check comes from the flow constraints, where ``test_mode`` is
  free. A local copy of the flow constraints, outside the repository, gives
  the joins' ``test_mode`` pins a hold false path. The flow constraints
  themselves still need that exception, with its reason.
- The join drove the ``s_axis_aclk`` port wire to the west edge, 28 fF, and
  took 77 ps with a 158 ps slew. The forwarded clock ports now leave the
  join before the build, and each gets a buffer of its own on the tree
  after it.
- The SRAM clock pins are taken off before the build and each gets a
  buffer at its pin, fed from the ungated tree net above the register
  leaves that comes nearest. A branch that ends later than the registers'
  mean arrival moves up the tree a level at a time. The nearest net was
  114 um from the translation macros, whose clocks first arrived 50 ps
  after the registers.
- The legs' gates and the join are swapped to their SLVT twins.

Figures
-------

Late arrival at SS from the clock port, estimated from the placement, in
ps. The split is the plan's: port driver and trunk to the leg's gate, gate
and join, tree.

.. list-table::
   :header-rows: 1

   * - Tree
     - Driver and trunk
     - Mux
     - Tree
     - Insertion
     - Skew
     - SRAM clocks
   * - From the joins, port on the join
     - 20.5
     - 99.2
     - 329.2
     - 449.0
     - 102.8
     - 273 to 842
   * - Ports off the join, SRAM branches
     - 20.5
     - 61.8
     - 211.3
     - 293.6
     - 32.0
     - 206 to 330
   * - With the branch depth rule
     - 20.5
     - 61.8
     - 224.1
     - 306.4
     - 44.5
     - 206 to 290

Both rate modes read the same within 3 ps. Hold repair after the tree then
added about 4,900 buffers, almost all on ``s_axis`` inputs into the ingress
registers: the port budgets count from the mean register arrival, and a
register 40 ps later than the mean, with 5% derates and 10 ps of
uncertainty, misses hold by up to 60 ps at SS behind a 2 ps input wire.

On the routed block, with the port buffers of the first sign-off record and
extracted wires, our clock check reads:

.. list-table::
   :header-rows: 1

   * - Mode
     - Driver and trunk
     - Mux
     - Tree
     - Insertion
     - Skew
     - SRAM clocks
   * - full (``clk_hi``)
     - 31.5
     - 47.6
     - 221.8
     - 300.8
     - 38.6
     - 218 to 262
   * - reduced (``clk_lo``)
     - 30.1
     - 45.2
     - 221.7
     - 297.0
     - 38.6
     - 215 to 258

The tree takes 2 ps more than the plan's 220, inside the 350 ps of
insertion. Sign-off's clock check passed, with a clock slew of 31 ps at
typical and the port registers within 32 ps of the mean arrival. SLVT cells
are 1.2% of all cells (513, the mux and tree cells).
