=============================
Acetate-PIM integration notes
=============================

Acetate-PIM is a hard block with an L-shaped outline. Its bounding box is 191.16 by 190.62 um, and
a notch of 92.99 by 92.88 um is cut from its northeast quarter (x from 98.17 to 191.16 um, y from
97.74 to 190.62 um). The capture block drives the ingress on the west edge, the flow-export block
sits in the notch and takes the match records on the notch edges, and the fabric connects to the
south edge. These notes give what the neighbours and the appliance top level must provide. Ports
and registers are in the Acetate-PIM interface document. The die polygon, every pin, the supply
straps and the scan chains are listed in the tables at the end, which are generated from the routed
layout.

These notes hold for release 1.1, which is release 1.0 with ECO 1 (STATUS.clk_lo_active reads 0 in
test mode). The ECO added one gate and kept the ports, clock tree, placement, pins and outline of
release 1.0's routed layout. The generated tables read from ECO 1's routed DEF equal those below,
and the forwarded-clock figures measured on ECO 1's layout differ from the ones below by 0.1 ps at
most (``make integration-tables`` and ``make forwarded-clocks`` with ``FLOW_DIR=build/eco1/flow
FLOW_STAGES=0``).


Forwarded clocks
================

Both AXI4-Stream interfaces are synchronous to the core clock, which is ``clk_hi`` or ``clk_lo``
after the block's glitch-free mux. The block forwards that clock on ``s_axis_aclk`` (west edge,
to the capture block) and ``m_axis_aclk`` (notch, to the flow-export block). The neighbours must
clock their interface registers from these outputs, so that they see exactly the core's edges,
including the pause during a clock switch.

The latency of each forwarded clock was measured on the routed block against the mean clock
arrival at the 9,532 core registers, each mode at each corner in a timing session of its own
(``make forwarded-clocks``). Figures are late arrivals from the ``clk_hi`` or ``clk_lo`` input
port, in ps, with the constraints' derates:

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 16 16 16

   * - Mode
     - Corner
     - Register mean
     - Register spread
     - ``s_axis_aclk`` rise
     - ``m_axis_aclk`` rise
     - Port minus mean (s / m)
   * - full
     - SS
     - 281.5
     - 265.0 to 304.3
     - 255.4
     - 265.4
     - -26.2 / -16.1
   * - full
     - FF
     - 185.0
     - 170.4 to 199.0
     - 172.4
     - 175.0
     - -12.6 / -10.1
   * - reduced
     - SS
     - 280.2
     - 263.7 to 303.0
     - 254.0
     - 264.1
     - -26.2 / -16.2
   * - reduced
     - FF
     - 183.7
     - 169.1 to 197.8
     - 171.1
     - 173.7
     - -12.6 / -10.1

Both forwarded clocks leave the block slightly ahead of the mean register edge. The top level
must balance its own tree to these figures, or use the block's timing models, which carry them.
The figures come from the flow's own extraction. The sign-off extraction reads them 1 to 3 ps
later, because it models the vias differently.


Port timing
===========

Every budget counts from the mean clock arrival at our own registers, which is the forwarded
clock's edge plus the port minus mean figure above:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - full (1.0 ns)
     - reduced (1.6 ns)
     - Share
   * - ``s_axis`` inputs valid after the edge, ``s_axis_tready`` output used after the edge
     - 400 ps
     - 640 ps
     - 40%
   * - ``m_axis`` outputs used after the edge, ``m_axis_tready`` input valid after the edge
     - 500 ps
     - 800 ps
     - 50%

An input must be stable from the budget after one edge until the next edge. An output is driven
within the period minus the budget, and holds until the next edge. The hold side of every port is
0 ps from the edge, so a neighbour's clock-to-output delay is all of its hold margin. At FF the
ingress inputs have 4 to 7 ps of hold slack inside the block, so the capture block must not launch
its data before its own clock edge. In ``shift`` the tester drives and samples the functional pins
and the scan pins at 30% of the ``scan_clk`` period.


Outline, pins and routing
=========================

The ingress pins occupy the southern arm of the west edge, from 2.0 to 95.4 um, in the capture
block's bit order (``s_axis_tdata[0]`` at the south end), alternating between M4 and M6. The
northern half of the west edge has no pins, because the translation macros fill that arm. The
notch's south edge carries ``m_axis_tdata`` from the inner corner eastward on M5 and M7, and the
notch's west edge carries ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready`` and
``m_axis_aclk`` on M4 and M6. The south edge carries the AHB-Lite pins, the clocks, ``clk_sel``,
``rst_n`` and the scan pins on M5 and M7. The east and north edges have no pins.

Signal routing inside the block uses M1 to M7, so the appliance may route over it only on M8 and
M9. The block's abstract leaves the notch open on every layer. The top level must keep its own
cells and wires out of the L below M8, and may use the notch for the flow-export block and its
wiring.


Supply
======

The block's supply pins are its M7 straps, 18 for ``VDD`` and 18 for ``VSS``, 0.544 um wide at a
10.8 um pitch, running north to south over the full height of each arm. The appliance's grid must
land on every strap from M8, with vias along their length. We hold the static drop inside the block
to 3% per rail with the straps fed along their length (0.62% measured by sign-off). The
appliance's own grid and bump drop add to ours, so the top level must leave the block its 3% out of
its share. The bump map is not known here, and the drop from the bumps to the straps is the top
level's to check.

In the workload (mode ``full``, 1.0 GHz), sign-off computes 46.3 mW at 0.7 V, TT, so each rail
carries about 66 mA on average. Of this, 41.8 mW is the eight SRAM macros, which is an estimate
because the kit gives the macros only a typical view and a fixed power figure. No peak current was
computed.


Clocks
======

- ``clk_hi`` (1.0 GHz) and ``clk_lo`` (625 MHz) are asynchronous to each other and to ``hclk``
  (250 MHz). ``scan_clk`` (100 MHz) is used only with ``test_mode`` at 1.
- ``clk_sel`` is asynchronous. A change starts a switch that pauses the core clock, and so both
  forwarded clocks, for up to 9.8 ns. A change that comes before the previous switch has settled
  can make the pause up to about 40 ns. No pulse is shorter than 500 ps.
- Both ``clk_hi`` and ``clk_lo`` must run while a switch is pending and while ``rst_n`` is low. A
  switch never completes if the clock it goes to has stopped, and the core clock stays low.
- A ``clk_sel`` change during a switch takes effect after that switch completes.
- STATUS bit 1 (``clk_lo_active``) shows the clock that runs the core. It follows the mux within
  three ``hclk`` cycles of the end of a switch, so a switch is complete once the bit equals
  ``clk_sel``. Software that waits for this before it changes ``clk_sel`` again keeps every pause
  within 9.8 ns. With ``test_mode`` at 1 the bit reads 0, since the core then runs on
  ``scan_clk`` (release 1.1; release 1.0 could read 1, or an undefined value before ``clk_lo``
  first ran).
- ``test_mode`` and ``scan_en`` are static at 0 in functional operation.


The testbench's switchover run checks this behaviour at the block's ports and registers. Run it
with ``make switchover``. It changes ``clk_sel`` both ways under sustained traffic, reverses
changes at phases that step through the synchronizers and the token handshake, and asserts
``rst_n`` and writes the configuration during switches. For each direction it reports the
shortest high and low pulse of the core clock and the range of the pause, and it counts the match
records lost and duplicated against the reference model. In the last run the shortest pulse was
500 ps in both directions (0.500 ns high and low, 119 switches from ``clk_hi`` to ``clk_lo`` and
118 back under traffic), the pause ranged from 5.2 to 24.1 ns with reversals, and no record was
lost or duplicated (544 of 544 under traffic, 48 of 48 with configuration writes).

Reset sequencing
================

- ``rst_n`` must be low for at least 64 cycles of ``clk_lo`` (102.4 ns) with both source clocks
  running, and ``hresetn`` for at least 16 ``hclk`` cycles. With ``test_mode`` at 1, where
  ``scan_clk`` clocks both domains, each must be low for at least 16 ``scan_clk`` cycles. This holds
  for every low pulse, and a glitch on either reset is not supported.
- At power-up ``hresetn`` must rise no later than ``rst_n``, so that the configuration reaches the
  core before the first packet is accepted.
- With releases 1.0 to 3.0, ``hresetn`` must fall only while no write to the block is in its data
  phase (interface, AHB-Lite slave). From release 3.1 it may fall at any time.
- While ``rst_n`` is low the core clock keeps running on ``clk_hi``, whatever ``clk_sel`` says,
  and the forwarded clocks keep toggling. The neighbours see ``s_axis_tready`` and
  ``m_axis_tvalid`` at 0 from three core edges after ``rst_n`` falls.
- At power-up the forwarded clocks can carry short pulses until the fourth falling edge of
  ``clk_lo`` with ``rst_n`` low, so the neighbours must be held in reset until then.
- After ``rst_n`` rises the core clears its digest tables for 256 slots (768 core cycles) and keeps
  ``s_axis_tready`` at 0 meanwhile. With ``clk_sel`` at 1 the clock switches back to ``clk_lo`` as
  soon as the mux sees ``rst_n`` high, with one pause of up to 40 ns.
- After the clear, the ingress discards beats up to and including the first ``tlast``. A capture
  block that starts at a packet boundary loses that one packet. It may send a single beat with
  ``tlast`` instead.
- A reset of one domain alone is allowed at any time. ``rst_n`` alone keeps the translation table
  and the configuration. ``hresetn`` alone returns the configuration to its reset values, which
  disables translation, and the counter registers read 0 until the next snapshot.
- The host must clear the translation table by command after power-up and before it enables
  translation.


Scan
====

The sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 13 are on the core
clock and chains 14 and 15 on the host clock. ``scan_clk`` clocks every chain in ``shift``
(``test_mode`` and ``scan_en`` at 1), at up to 100 MHz. The chains use ASAP7's scan flops, whose
only output is inverted, so some chains invert from input to output. The lengths, the inverters and
the polarity of each chain are listed in the tables below.


SRAM figures
============

The eight SRAMs are the kit's fakeram macros, which have a typical timing view only, a fixed power
figure and no layout. Every figure that rests on them is therefore an estimate: the slack of paths
to and from the macros, the macros' power, the drop under them, and their hold time at FF. The
block's GDS holds each macro as an empty cell of its name. The top level must merge the memories'
layout under these names before DRC, LVS and tape-out.


What the top level must provide
===============================

- The grid from M8 landing on all 36 M7 straps, and the bumps or pads that feed it.
- ``clk_hi``, ``clk_lo`` and ``hclk`` with both core clocks running whenever ``rst_n`` is low or a
  switch is pending, and the reset pulses given under Reset sequencing.
- Neighbour registers clocked from ``s_axis_aclk`` and ``m_axis_aclk``, within the port timing
  above.
- No cell or wire of its own inside the L below M8. The notch is free for the flow-export block.
- ``test_mode`` and ``scan_en`` at 0 in functional operation, and a tester connection to the scan
  pins.
- The memories' layout under the fakeram cell names.


The 1.2 GHz grade (release 2.0)
===============================

Release 2.0 is the same function on a layout of its own, with every clock 1.2 times as fast. For
the top level it differs from release 1.1 in these points only; everything above holds for it
too, with the periods below.

- **Clocks.** ``clk_hi`` 0.8333 ns (1.2 GHz), ``clk_lo`` 1.3333 ns (750 MHz), ``hclk`` 3.3333 ns
  (300 MHz), ``scan_clk`` 8.3333 ns (120 MHz, up to which the chains shift). No core clock pulse is
  shorter than half the ``clk_hi`` period (416.7 ps). The switchover run at ``+period_ns=0.8333``
  (``make fast-switchover``, commit 411d7dd) gave 0.417 ns as the shortest high and low pulse in
  both directions, 120 switches each way under traffic, pauses of 5.5 to 10.0 ns (``clk_hi`` to
  ``clk_lo``) and 4.3 to 5.9 ns (back) with reversals, and 544 of 544 match records under traffic
  and 48 of 48 with configuration writes, none lost or duplicated. The reset lengths are counted in
  cycles and so scale with the clocks: ``rst_n`` low for 64 ``clk_lo`` cycles (85.3 ns) and
  ``hresetn`` for 16 ``hclk`` cycles.
- **Port timing.** Ingress inputs and ``s_axis_tready``: 333 ps full, 533 ps reduced (40%). Match
  outputs and ``m_axis_tready``: 417 ps full, 667 ps reduced (50%). AHB-Lite: the fabric's fixed
  2.0 ns at 300 MHz. In ``shift`` the tester's budget is 30% of ``scan_clk`` (2.5 ns). The hold
  side of every port stays 0 ps from the edge.
- **Forwarded clocks.** Measured on the grade's routed layout as above (``make
  fast-forwarded-clocks``), late arrivals in ps from the source clock's port:

  .. list-table::
     :header-rows: 1
     :widths: 16 10 10 16 16 16 16

     * - Mode
       - Corner
       - Register mean
       - Register spread
       - ``s_axis_aclk`` rise
       - ``m_axis_aclk`` rise
       - Port minus mean (s / m)
     * - full
       - SS
       - 282.0
       - 267.5 to 297.4
       - 278.1
       - 291.4
       - -3.9 / +9.3
     * - full
       - FF
       - 183.9
       - 172.9 to 191.7
       - 178.4
       - 187.1
       - -5.5 / +3.1
     * - reduced
       - SS
       - 278.8
       - 264.3 to 294.2
       - 274.9
       - 288.1
       - -3.9 / +9.3
     * - reduced
       - FF
       - 181.1
       - 170.0 to 188.9
       - 175.6
       - 184.2
       - -5.5 / +3.1

  The grade's first layout forwarded ``m_axis_aclk`` 90 ps ahead of the register mean at SS; the
  clock tree stage now moves such a branch to a deeper net of the tree (``runs/fast_layout.rst``).
- **Outline, pins and supply.** The same L, macro places, pin sides, layers and pin order. The
  pins of the west edge and the notch sit where release 1.1 has them; 124 of the south edge's sit
  0.19 to 1.47 um west of release 1.1's, with the same order and layers: the pin stage centres the
  south groups on a trial placement of the netlist, whose register centre lay 0.7 um further west
  for the grade's netlist, and snaps each pin to a free track (release 2.1 puts them back) (``make fast-integration-tables`` writes the grade's tables to
  ``build/fast/integration_tables.rst``; they list the same pins in the same order). The M7 straps
  are the same. In the workload at 1.2 GHz, sign-off computes 55.7 mW (50.0 mW of it the macros, at
  3.6 and 2.16 mW each, an estimate), about 80 mA a rail, and 0.59% of static drop per rail.
- **Timing views.** The grade's views are a set of their own (``make fast-views`` into
  ``build/fast/views``) at the grade's periods; release 1.1's views are unchanged.

The ECO-ready base (release 2.1): one die for both speed bins
==============================================================

Release 2.1 is release 2.0's function on a layout of the same floorplan that holds 84 clusters of
spare cells (1,512 cells) for a later metal-only fix, and it is one die for both speed bins: the
same netlist, DEF and GDS are signed off at 1.2 GHz and at 1.0 GHz. For the top level:

- **Abstract.** Every pin has release 1.1's layer and shape exactly (the pin stage reads a list
  generated from release 1.1's final DEF), so the top keeps the abstract that it holds for both
  bins; both sign-off configurations hold a ``[frozen]`` table that keeps ports, pins, pin order
  and outline against release 1.1's final DEF, and our comparison of the hand-off LEF's pins with
  release 1.1's finds every one equal (``make spare-lef-pins``). The outline, macro places, M7
  straps and the scan ports are release 1.1's. The obstructions of the LEF follow the new layout.
- **Clocks and port timing of each bin.** The 1.2 GHz bin takes the grade's clocks and budgets
  (the section above); the 1.0 GHz bin takes release 1.1's (``clk_hi`` 1.0 ns, ``clk_lo`` 1.6 ns,
  ``hclk`` 4.0 ns, ``scan_clk`` 10.0 ns; ingress 400 and 640 ps, match outputs 500 and 800 ps,
  AHB-Lite 2.0 ns). The hold side of every port is 0 ps from the edge in both.
- **Forwarded clocks.** The tree and its latencies are the same in both bins, since the layout is
  one; timed under each bin's constraints (``make spare-forwarded-clocks``, commit 2436b5a's
  layout), late arrivals in ps from the source clock's port, 9,696 core registers (9,532
  functional flops and 164 spare flops):

  .. list-table::
     :header-rows: 1
     :widths: 16 10 10 16 16 16 16

     * - Mode
       - Corner
       - Register mean
       - Register spread
       - ``s_axis_aclk`` rise
       - ``m_axis_aclk`` rise
       - Port minus mean (s / m)
     * - full
       - SS
       - 282.6
       - 274.5 to 299.1
       - 296.0
       - 285.9
       - +13.4 / +3.3
     * - full
       - FF
       - 183.2
       - 174.6 to 189.5
       - 188.1
       - 182.8
       - +5.0 / -0.3
     * - reduced
       - SS
       - 278.7
       - 270.6 to 295.3
       - 292.1
       - 282.0
       - +13.4 / +3.3
     * - reduced
       - FF
       - 180.5
       - 171.9 to 186.8
       - 185.4
       - 180.1
       - +5.0 / -0.3

  The 1.0 GHz bin's figures, read under release 1.x's constraints, are the same to 0.1 ps. Both
  forwarded clocks now leave at or after the mean register edge; ``s_axis_aclk`` 13.4 ps after it
  at SS, which costs the capture block that much of its hold margin and gives it as much setup.
- **Spare cells.** Instances and nets named ``spare_*`` are spare cells: gates and ties with inputs
  on their cluster's tie-low net and outputs open, and 168 scan flops on the clock trees but on no
  scan chain. They have no function until a metal-only fix connects them, and the top level must
  leave them as they are.
- **Power.** Sign-off computes the power of the workload in ``full`` for each bin at its own
  period; the figures are in the release record.

Metal-only ECO 2 (release 2.2)
==============================

Release 2.2 is release 2.1's die with the translation interlock and ``ID`` revision 2, made from
eight of its spare cells in metal and via layers only (``runs/eco2_metal.rst``). For the top
level:

- **Abstract and masks.** Cells, fill, pins, pin order and outline are release 2.1's, so the
  abstract is release 1.1's, as for release 2.1 (``make eco2-lef-pins``). The ECO's 18 nets are
  routed on M2 to M5; M1 and M6 and above, with the vias V5 and V6, are release 2.1's, so their
  masks are reused.
- **Clocks and port timing.** The clock trees and the port budgets of each bin are release
  2.1's; the ECO's register is one of the spare flops that were already on the core's tree, so
  the forwarded clocks were not measured again.
- **Driver.** ``ID`` reads 0x5049_4D02 on this die. A clear of the translation table now stops
  translation until a clear finishes, also across a core reset; a clear that ends with result 1
  must be repeated before translation resumes.
- **Spare cells.** Eight ``spare_*`` instances now carry the fix (listed in
  ``eco/eco2_map.tcl``); the other 1,504 keep their ties and must still be left as they are.
- **Views.** ``make eco2-views`` writes both bins' views into ``build/eco2/views/`` in the same
  form as release 2.1's.

Low-power die (release 2.3)
===========================

Release 2.3 is release 2.2's function on a new die of release 2.1's floorplan, with each SRAM
macro clocked through a clock gate of its own (``runs/power_die.rst``). For the top level:

- **Abstract and masks.** Ports, pin shapes, pin order and outline are release 2.2's, so the
  abstract is release 1.1's (``make power-lef-pins``). Every layer is new, so no mask of release
  2.2 is reused.
- **Clocks and port timing.** The port budgets of each bin are release 2.1's. The core tree is
  new: insertion from ``clk_hi`` is 316.0 ps at SS and every macro pin arrives no later than the
  registers' mean. The forwarded clocks were measured later, with release 3.0 (section
  "Forwarded clocks of releases 2.3 and 3.0").
- **Driver.** Nothing changes: ``ID`` still reads 0x5049_4D02 and every register behaves as in
  release 2.2.
- **Power.** 32.1 mW in the 1.2 GHz bin's workload against release 2.2's 56.5 mW, of which 23.04
  mW is the macros' fixed figure. The macros' share scales with how often they are accessed, so
  a top-level workload with more table traffic draws more, up to about 41.5 mW at line rate.
- **Spare cells.** The spare plan of release 2.1 is built again on this die (84 clusters, 1,512
  cells, all free).
- **Views.** ``make power-views`` writes both bins' views into ``build/power/views/`` in the same
  form as release 2.2's.

Rectangular die (release 3.0)
=============================

Release 3.0 is release 2.3's function on a rectangle for the next appliance die, in which the
flow-export block has a column of its own instead of the notch. For the top level it differs from
release 2.3 in the outline, the pin map, the supply straps and the forwarded clocks. Everything
else above holds for it, with the periods of its bin.

- **Outline.** A rectangle of 143.964 by 190.62 um (27,442.4 um2), with the L's height and west
  edge. The die polygon is (0, 0), (143.964, 0), (143.964, 190.62), (0, 190.62) um. The abstract
  has no notch, and the top level must keep its own cells and wires out of the whole rectangle
  below M8.
- **Pins.** The west edge's pins are release 1.1's exactly. The match output leaves by the east edge, and
  the south edge keeps release 1.1's order, centred on this floorplan's registers. The north edge
  has no pins.

  .. list-table::
     :header-rows: 1
     :widths: 10 8 10 22 50

     * - Edge
       - Pins
       - Layers
       - Span (um)
       - Change against release 2.3
     * - West
       - 552
       - M4, M6
       - y 2.028 to 95.376
       - none: every ``s_axis_*`` pin has release 1.1's shape, layer and order, so the capture
         block's wiring stays as it is (``make rect-lef-pins``)
     * - East
       - 132
       - M4, M6
       - y 60.012 to 85.200
       - new edge: ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_aclk``, then
         ``m_axis_tdata[0]`` to ``[127]`` northward, a pin every 0.192 um (0.384 um on each
         layer). On the L they were on the notch's edges.
     * - South
       - 127
       - M5, M7
       - x 45.756 to 101.964
       - release 1.1's order and layers, centred on the rectangle's register centre (x 65.6 um)
         instead of the L's
     * - North
       - 0
       -
       -
       -

  ``make rect-integration-tables`` writes the full tables of the routed layout (outline, every
  pin group, supply straps and scan chains) to ``build/rect/integration_tables.rst``. The scan
  chains keep their ports, and their lengths are 403 to 681 flops.
- **Supply.** The M7 straps are release 2.1's width and pitch, 13 per net on the rectangle
  against 18 on the L. The top level's grid must land on all 26.
- **Clocks and port timing.** The budgets of each bin are release 2.1's (1.2 GHz: the grade's;
  1.0 GHz: release 1.1's). The tree is new, and the forwarded clocks leave well ahead of the
  registers' mean (table below).
- **Driver, power and spares.** ``ID`` reads 0x5049_4D02 and every register behaves as in
  release 2.3. The power goals are release 2.3's, 46.0 mW at 1.2 GHz and 38.5 mW at 1.0 GHz. The
  spare plan has 69 clusters (1,242 cells, all free), which must be left as they are.
- **Views.** ``make rect-views`` writes both bins' views into ``build/rect/views/`` in the same
  form as release 2.3's. The LEF is a rectangle.

Forwarded clocks of releases 2.3 and 3.0
----------------------------------------

The forwarded clocks were measured on each die's routed layout against the mean clock arrival at the
core registers, each mode and corner in a session of its own, with the flow's extraction (``make
power-forwarded-clocks`` and ``make rect-forwarded-clocks``). Figures are late arrivals in ps from
the source clock's port. Each die is one layout for both bins, and the 1.0 GHz bin's figures equal
the 1.2 GHz bin's to 0.1 ps. Release 2.3's are those of its final layout, which equals the release's
(final DEF e7cf93e0...), and were not measured in its own release. Release 3.0's are those of its
first routed layout (``runs/rect_die.rst``, run 4).

.. list-table:: Release 2.3, final layout (9,695 core registers)
   :header-rows: 1
   :widths: 16 10 10 16 16 16 16

   * - Mode
     - Corner
     - Register mean
     - Register spread
     - ``s_axis_aclk`` rise
     - ``m_axis_aclk`` rise
     - Port minus mean (s / m)
   * - full
     - SS
     - 295.0
     - 278.1 to 316.0
     - 297.1
     - 285.1
     - +2.1 / -9.8
   * - full
     - FF
     - 189.2
     - 176.7 to 208.3
     - 188.8
     - 179.2
     - -0.4 / -10.0
   * - reduced
     - SS
     - 292.7
     - 275.9 to 313.8
     - 294.9
     - 282.9
     - +2.2 / -9.8
   * - reduced
     - FF
     - 187.4
     - 174.8 to 206.4
     - 187.0
     - 177.3
     - -0.4 / -10.0

.. list-table:: Release 3.0, first routed layout (9,667 core registers)
   :header-rows: 1
   :widths: 16 10 10 16 16 16 16

   * - Mode
     - Corner
     - Register mean
     - Register spread
     - ``s_axis_aclk`` rise
     - ``m_axis_aclk`` rise
     - Port minus mean (s / m)
   * - full
     - SS
     - 308.7
     - 298.1 to 323.3
     - 241.3
     - 267.8
     - -67.4 / -40.9
   * - full
     - FF
     - 204.8
     - 194.8 to 220.5
     - 163.8
     - 179.8
     - -41.0 / -25.0
   * - reduced
     - SS
     - 306.8
     - 296.2 to 321.3
     - 239.4
     - 265.9
     - -67.4 / -40.9
   * - reduced
     - FF
     - 202.6
     - 192.6 to 218.3
     - 161.6
     - 177.6
     - -41.0 / -25.0

On the rectangle ``s_axis_aclk`` leaves from the north end of the ingress span, beside the
translation macros. No ungated net of the tree lies within 60 um of the pin there
(``port_branch_reach``), so the port stays on a second-level net of the tree. A neighbour clocked
from an early forwarded clock launches that much before our registers' edge, so its inputs to the
block lose as much hold margin and its own captures lose as much setup. The top level must time both
interfaces with the block's timing models, which carry these latencies.

Hand-off revision (release 3.1)
===============================

Release 3.1 is release 3.0's die laid out again for the same appliance die. Its abstract is
release 3.0's byte for byte (the LEF's MD5 is 8cbae914..., ``make rect-lef-abstract``), so a top
level that holds release 3.0's abstract takes release 3.1 unchanged: outline, pins, supply straps
and obstructions. The timing models, SPEF, netlist and GDS are new and replace release 3.0's. Its
function differs from release 3.0's at the hclk reset (interface, AHB-Lite slave), and each request
from the ``hclk`` side to the core rises one or two ``hclk`` edges later, so a clear is taken two
``hclk`` cycles later (specification, Translation interlock).
Everything in "Rectangular die (release 3.0)" holds for it, with the forwarded clocks and the
asynchronous inputs below.

Forwarded clocks of release 3.1
-------------------------------

Both forwarded clocks now leave within 20 ps of the core registers' mean at SS and FF in both rate
modes (``make rect-forwarded-clocks``, each mode and corner in a session of its own, the flow's
extraction; the 1.0 GHz bin reads the same to 0.1 ps). The flow checks this on the routed
database and adds delay cells on a port's own branch where it is not met.

.. list-table:: Release 3.1, final layout (9,661 core registers), late arrivals in ps
   :header-rows: 1
   :widths: 14 10 12 18 14 14 18

   * - Mode
     - Corner
     - Register mean
     - Register spread
     - ``s_axis_aclk`` rise
     - ``m_axis_aclk`` rise
     - Port minus mean (s / m)
   * - full
     - SS
     - 319.8
     - 307.2 to 332.1
     - 315.7
     - 321.9
     - -4.2 / +2.1
   * - full
     - FF
     - 216.1
     - 205.4 to 226.4
     - 207.0
     - 210.0
     - -9.0 / -6.1
   * - reduced
     - SS
     - 316.4
     - 303.7 to 328.7
     - 312.2
     - 318.5
     - -4.2 / +2.1
   * - reduced
     - FF
     - 213.2
     - 202.6 to 223.6
     - 204.2
     - 207.1
     - -9.0 / -6.1

The port budgets count from the registers' mean, so a forwarded clock that leads the mean by d
moves the neighbour's edge d earlier against ours. At each end the neighbour must cover that lead
as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Interface
     - Lead (SS / FF)
     - What the neighbour's clock-to-output and wire must cover
   * - Ingress, launched by the capture block on ``s_axis_aclk``
     - 4.2 / 9.0 ps
     - Hold: the capture block's insertion from its clock pin, its minimum clock-to-output and
       its wire to our pin must add up to at least the lead at FF, 9.0 ps, since our inputs may
       change 0 ps after the mean. Setup gains the lead: data must reach our pin within 40 % of
       the period (``full``) after the mean, which is 4.2 ps more after the neighbour's edge at
       SS.
   * - Match output, captured by the consumer on ``m_axis_aclk``
     - -2.1 / 6.1 ps
     - Setup: our outputs are valid 50 % of the period after the mean, so the consumer's wire
       from our pin and its setup time must fit in the other half, plus its own insertion. At SS
       the clock leaves 2.1 ps after the mean, which the consumer gains. Hold gains the lead.
       ``m_axis_tready`` is an input of ours and takes the ingress rule with this lead (6.1 ps at
       FF).

Release 3.0's leads were 67.4 / 41.0 ps (``s_axis_aclk``) and 40.9 / 25.0 ps
(``m_axis_aclk``). The budgets themselves are unchanged: the grade's in the 1.2 GHz bin and
release 1.1's in the 1.0 GHz bin, with the match output at 50 %.

Asynchronous inputs of release 3.1
----------------------------------

``clk_sel``, ``rst_n`` and ``hresetn`` are asynchronous. Each is bounded from the port to the first
flop of its synchronizers, ignoring clock latency, and up to release 3.0 the block's constraints
gave the whole bound to the path inside the block. The L releases keep that. Their views leave the
bounds out, so their top level times these three ports flat. From release 3.1 the rectangular die
splits each bound. The top level gets a share of it up to our pin, and the block keeps the rest
for its own path.

The bounds come from the switchover and reset rules of the specification (sections "Clocking" and
"Resets"):

- ``clk_sel`` into both mux legs, one ``clk_hi`` period. Each leg sees the pin through two
  falling-edge flops, a crossing that the specification counts as up to three falling edges, one
  to catch the change and two flops. That count holds only while the change reaches each leg's
  first flop within one cycle of the faster leg. A switch keeps its pause within 9.8 ns (7.1 ns
  back) at 1.0 GHz only if the new leg already wants its clock when the token reaches it, and it
  does when both legs see the change within that count.
- ``rst_n`` into both mux legs, one ``clk_hi`` period, for the same reason. In reset the ``clk_lo``
  leg parks and hands its token to the ``clk_hi`` leg, and the ``rst_n`` minimum counts on the core
  clock running again within the 40 ns that it allows for a pause.
- ``rst_n`` into the core reset synchronizer, one core period of the mode. The ``rst_n`` minimum
  counts four core edges for the synchronizer to assert, one to catch the pin and three flops, and
  the neighbours see ``s_axis_tready`` and ``m_axis_tvalid`` at 0 three core edges later. Both
  need the pin at the first flop within one core period.
- ``hresetn`` into the host reset synchronizer, one ``hclk`` period. The internal reset lasts at
  least as long as ``hresetn`` less one ``hclk`` cycle, and the minimum of 16 ``hclk`` cycles
  counts that one cycle. This holds while the pin reaches the first flop within one period.

We measured the block's own path from each pin to each synchronizer on release 3.0's routed layout
at SS, with the flow's extraction and the constraints' derates, in every mode of both bins
(``make rect-async-paths``). With the setup time of the first flop it is at most 64.7 ps. We give
the block a budget of 150 ps for every port, more than twice that, because the layout of release
3.1 is rebuilt and may place a synchronizer farther from its pin. The top level gets the rest of
the tightest bound of each port over the three modes. This is one share per port and bin, so the
looser modes (``reduced`` for the core reset, ``shift`` for both resets) have more slack.

.. list-table:: Split of each bound, in ps
   :header-rows: 1
   :widths: 12 26 12 12 12 10 8 8

   * - Port
     - Tightest destination
     - Bound 1.2 GHz
     - Bound 1.0 GHz
     - Block path and setup at SS
     - Block budget
     - Top 1.2 GHz
     - Top 1.0 GHz
   * - ``clk_sel``
     - both mux legs, every mode
     - 833.3
     - 1,000
     - 43.4
     - 150
     - 683.3
     - 850
   * - ``rst_n``
     - both mux legs, every mode, and the core reset synchronizer in ``full``
     - 833.3
     - 1,000
     - 64.7
     - 150
     - 683.3
     - 850
   * - ``hresetn``
     - host reset synchronizer in ``full`` and ``reduced``
     - 3,333.3
     - 4,000
     - 42.1
     - 150
     - 3,183.3
     - 3,850

The top level must bring each pin's change from its source to our pin within the share, for
example with ``set_max_delay -ignore_clock_latency`` of the share from the source to the pin. It
has no hold relation to meet. Each mode's SDC among the views carries the shares as
``set_input_delay -max`` on the three ports, counted from the ideal edge of ``clk_hi`` (``clk_sel``,
``rst_n``) or ``hclk`` (``hresetn``), and ``make rect-views-check`` fails when they differ from the
sign-off constraints. The timing models leave the three bounds out, and the setup and hold arcs
that they hold at these pins do not apply, so the top level must not time the pins against them.

On release 3.1's own layout the block's path with the setup time is at most 51.3 ps (``rst_n``
into the ``clk_hi`` leg), 43.8 ps for ``clk_sel`` and 46.4 ps for ``hresetn``. Sign-off's timing
with the shares passed in both bins there, and the three ports' paths set the worst setup in
``reduced`` and ``shift`` and, at 1.0 GHz, in ``full`` too:

.. list-table:: Worst slack at SS with the shares on release 3.1's layout, in ps (our extraction;
   sign-off reads ``rst_n`` at +99.3)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - ``clk_sel``
     - ``rst_n``
     - ``hresetn``
   * - full
     - 106.2
     - 98.8
     - 103.7
   * - reduced
     - 106.2
     - 98.8
     - 103.7
   * - shift
     - 106.2
     - 98.8
     - 5,103.7 (1.2 GHz), 6,103.7 (1.0 GHz)

The slack is the block's budget less its own path, so it is the same in both bins wherever the
tightest bound binds. With a share of 900 ps on ``clk_sel`` and ``rst_n`` in the 1.2 GHz bin, more
than their bound, the same timing check fails (``make rect-async-bad``).

Generated tables
================

.. include:: integration_tables.rst
