=============================
Acetate-PIM integration notes
=============================

Acetate-PIM is a hard block with an L-shaped outline, a bounding box of about 206 um and a notch of
about 103 by 103 um in its northeast quarter. The capture block drives the ingress on the west edge,
the flow-export block sits in the notch and takes the match records on the notch edges, and the
fabric connects to the south edge. These notes give what the neighbours and the appliance top level
must provide. Ports and registers are in the Acetate-PIM interface document.


Forwarded clocks
================

Both AXI4-Stream interfaces are synchronous to the core clock, which is ``clk_hi`` or ``clk_lo``
after the block's glitch-free mux. The block forwards that clock on ``s_axis_aclk`` (west edge,
to the capture block) and ``m_axis_aclk`` (notch, to the flow-export block). The neighbours must
clock their interface registers from these outputs, so that they see exactly the core's edges,
including the pause during a clock switch.

Our port budgets count from the mean clock arrival at our own registers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Budget
     - full (1.0 ns)
     - reduced (1.6 ns)
     - Share
   * - ``s_axis`` inputs, ``s_axis_tready`` output
     - 400 ps
     - 640 ps
     - 40%
   * - ``m_axis`` outputs, ``m_axis_tready`` input
     - 500 ps
     - 800 ps
     - 50%

The latency of each forwarded clock against that mean arrival is measured on the routed block:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - Clock
     - Mode
     - Corner
     - Latency against the mean register arrival
   * - ``s_axis_aclk``
     - full, reduced
     - SS, FF
     - To be measured after clock tree synthesis
   * - ``m_axis_aclk``
     - full, reduced
     - SS, FF
     - To be measured after clock tree synthesis


Pins
====

The ingress pins occupy the southern half of the west edge (about 103 um) in the capture block's
bit order, alternating between M4 and M6, so each layer has a pin every 0.373 um:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Order
     - Pins, from the south end northward
     - Count
   * - 1
     - ``s_axis_tdata[0]`` .. ``s_axis_tdata[511]``
     - 512
   * - 2
     - ``s_axis_tuser[0]`` .. ``s_axis_tuser[35]``
     - 36
   * - 3
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_aclk``
     - 4

The northern half of the west edge has no pins, because the translation macros fill that arm.

The notch edges carry the 132 match pins (``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
``m_axis_tready``, ``m_axis_aclk``), on M4 and M6 along the vertical edge and on M5 and M7 along the
horizontal one. The match outputs leave from registers placed by the notch edges. The south edge
carries the AHB-Lite pins, ``clk_hi``, ``clk_lo``, ``clk_sel``, ``rst_n`` and the scan pins on M5
and M7. Signal routing inside the block uses M1 to M7, so the appliance may route over it only from
M8 up.


Supply
======

The block's supply pins are its M7 straps. The appliance's grid must land on them from above. We
hold the static drop inside the block to 3% per rail, measured with the straps fed along their
length. The appliance's own grid drop adds to ours, so the top level must leave the block that
3% out of its share.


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
- ``test_mode`` and ``scan_en`` are static at 0 in functional operation.


Reset sequencing
================

- ``rst_n`` must be low for at least 64 cycles of ``clk_lo`` (102.4 ns) with both source clocks
  running, and ``hresetn`` for at least 16 ``hclk`` cycles. This holds for every low pulse, and a
  glitch on either reset is not supported.
- At power-up ``hresetn`` must rise no later than ``rst_n``, so that the configuration reaches the
  core before the first packet is accepted.
- While ``rst_n`` is low the core clock keeps running on ``clk_hi``, whatever ``clk_sel`` says,
  and the forwarded clocks keep toggling. The neighbours see ``s_axis_tready`` and
  ``m_axis_tvalid`` at 0 from three core edges after ``rst_n`` falls.
- After ``rst_n`` rises the core clears its digest tables for 256 slots (768 core cycles) and keeps
  ``s_axis_tready`` at 0 meanwhile. With ``clk_sel`` at 1 the clock switches back to ``clk_lo`` as
  soon as the mux sees ``rst_n`` high, with one pause.
- After the clear, the ingress discards beats up to and including the first ``tlast``. A capture
  block that starts at a packet boundary loses that one packet. It may send a single beat with
  ``tlast`` instead.
- A reset of one domain alone is allowed at any time. ``rst_n`` alone keeps the translation table
  and the configuration. ``hresetn`` alone returns the configuration to its reset values, which
  disables translation, and the counter registers read 0 until the next snapshot.
- The host must clear the translation table by command after power-up and before it enables
  translation.
