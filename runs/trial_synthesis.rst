Trial synthesis and the choice of MAX_INNER_OFFSET
==================================================

The first synthesis of the complete RTL was run at the planned offset of 128 bytes and at both ends
of the allowed range, at 1.0 GHz with the SS libraries (``make synth-sweep``, commit 420cc9c). The
plan expected about 40,000 cells at synthesis and 50,000 placed.

.. list-table::
   :header-rows: 1

   * - MAX_INNER_OFFSET
     - Cells
     - Cells without buffers
     - Flops
     - Clock gates
     - Area (um2, macros included)
     - SLVT share
   * - 96
     - 32,224
     - 24,969
     - 9,852
     - 50
     - 13,395
     - 1.1 %
   * - 128
     - 33,517
     - 25,895
     - 10,364
     - 50
     - 13,617
     - 1.8 %
   * - 144
     - 33,899
     - 26,312
     - 10,365
     - 50
     - 13,671
     - 2.5 %

The placed design at 128 bytes held 35,759 standard cells before the clock tree and hold repair,
besides 4,929 tap and end cells. The offset moves the size by about 1,700 cells over its whole range,
so no allowed value comes near 50,000 placed cells. The front end came out smaller than the plan's
estimate (about 17,000 cells against 23,000), because every header position is decoded in parallel
from the held packet and the aligner shifts that register in place, with no copy of the packet.

We set MAX_INNER_OFFSET to 144, the value nearest 50,000 placed cells, which also accepts the
deepest inner headers. The workload run still measures 3.0 core cycles per packet. Synthesis' own
estimate at 144 missed 1 GHz by a few picoseconds in the first parser stage; placement met it (see the
table of runs). We add no logic to reach a size.
