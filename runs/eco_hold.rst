Hold ECO on the routed block
============================

The flow repairs hold under the flow constraints, which time ``scan_in``
against ``scan_clk`` and leave the functional pins free in shift. The
routed block therefore missed hold in the mode constraints on a few scan
inputs (first sign-off record), and the ECO on the routed database mends
what is left.

First ECO
---------

The first ECO read all three modes at both corners in one session, with
the extracted parasitics, and ran the repair's hold pass on them. Asked
for a margin of 0 or more, the repair also pads every endpoint that meets
hold by less, and over a thousand ingress endpoints meet it within a few
ps in some mode:

.. list-table::
   :header-rows: 1

   * - Hold margin (ps)
     - Endpoints missing
     - Hold buffers added
   * - 3
     - 4
     - 1,209
   * - 0
     - 2
     - 973
   * - -0.1
     - 2
     - 3

With the margin just under zero it mended the scan inputs with 3 buffers
and read every mode as met by 2.9 ps or more. Sign-off then found three
``s_axis_tdata`` inputs missing hold at FF by up to 2.0 ps, which the ECO
had read as met by 4.3 ps::

    fail hold/full/FF: -0.001917 ns (at least 0), s_axis_tdata[428] to u_core.u_front.u_ingress.beat0_data[428]$_DFF_P_/D
    fail hold/shift/FF: -0.002003 ns (at least 0), s_axis_tdata[428] to u_core.u_front.u_ingress.beat0_data[428]$_DFF_P_/D

Cause
-----

Port budgets count from the register nearest the mean clock arrival. Sign-off
picks that register at each corner alone, with the parasitics in place. A
session with both corners picks the register nearest the mean at both, and
one that reads the constraints before the parasitics picks it on bare
wires. For ``s_axis_tdata[428]`` at FF the reference register was
``u_core.u_match.g_entry[12].entry[104]`` at 159.4 ps in the ECO and
``u_core.u_match.g_entry[2].entry[88]`` at 155.0 ps in sign-off. A
session with the fast corner alone and the parasitics read first read the
same path at -1.47 ps.

Fix
---

Each mode is now checked at each corner in a session of its own, the
parasitics read before the constraints, and each check lists the endpoints
under a guard of 3 ps. The ECO puts a chain of ``BUFx2`` cells in front of
each listed endpoint, long enough to reach 5 ps at 8 ps a buffer, routes
the change incrementally and fills the rows again. Setup misses would go to
the repair's setup pass, and there were none. The checks then run again,
and rounds go on until they list nothing, for at most three rounds.

The guard comes from the one endpoint that the new checks read as met and
sign-off did not, after a round with no guard::

    fail hold/full/FF: -0.001369 ns (at least 0), s_axis_tdata[267] to u_core.u_front.u_ingress.hold_data[1291]$_DFF_P_/D

Our check read that path at +0.43 ps. On the final layout the first round
took 36 endpoints, 13 that missed (10 ingress inputs in the modes, 3 scan
inputs) and 23 under the guard::

    eco: u_core.u_front.u_ingress.hold_data[766]$_DFF_P_/SI at -6.46 ps, 2 hold buffers
    eco: u_regs.data[41]$_DFFE_PP_/SI at -5.97 ps, 2 hold buffers
    eco: u_core.u_front.u_ingress.hold_data[1291]$_DFF_P_/D at 0.43 ps, 1 hold buffers

.. list-table::
   :header-rows: 1

   * - Final layout
     - Endpoints listed
     - Cells added
     - Routing markers
   * - Before the ECO
     - 36
     -
     - 0
   * - After round 1
     - 2
     - 42
     - 0
   * - After round 2
     - 0
     - 2
     - 0

A round took 11 to 12 s on 8 threads and 1.8 GB, and the six checks about
a minute together.

Sign-off's placement, routing, DRC, LVS, slack, clock and electrical checks
then passed every item on this layout, apart from the pending rows that
still expect no routed layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Our reports
   * - Setup slack at SS, full (ps)
     - 49.0
     - 34.9
   * - Hold slack at FF, worst mode (ps)
     - 2.2 (shift)
     - 7.2
   * - Cell area without fill and taps (um2)
     - 6,941
     -
   * - Router and DRC violations
     - 0 and 0
     - 0

Not run on this layout: power, IR drop, equivalence, gate-level simulation,
crossings and the other checks of the final netlist.
