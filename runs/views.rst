Hand-off views of the routed block
==================================

The top level takes Acetate-PIM as a hard block: an L-shaped outline of
191.16 x 190.62 um with the northeast notch (98.17 to 191.16 um in x,
97.74 to 190.62 um in y) cut away, eight fakeram SRAMs inside, pins on M4 to M7 along every
edge of the L, and the supply straps on M7. ``make views`` writes the
views that the top needs from the final routed layout, and ``make
views-check`` reads them back against each other and against the flat
block. The read-back figures below come from the routed layout of the
52% outline (commit ab1e1dd with the testbench of d4c4b19), built by ``make
layout eco``. The derate table and the hold figure under Constraints for
the top come from the previous outline, where the problems were found.

Running
-------

The views are built from a final layout that already exists in
``VIEWS_SOURCE`` (by default the flow's folder, after ``make layout`` and
``make eco``). No stage of the flow is run from the views, so a stale or
missing layout must be rebuilt first; the views stop with a message if
``final.odb``, ``final.def``, ``final.v`` or ``final.gds`` is missing. A
stamp of their content makes the views rebuild when the layout changes.

::

    make views PNR_THREADS=4
    make views-check PNR_THREADS=4
    make views-check-bad PNR_THREADS=4
    make views VIEWS_SOURCE=OTHER_LAYOUT VIEWS_DIR=build/views-OTHER

Each step writes a log beside its output in ``build/views`` and fails the
make on an error, on a constraint fault in the layout tool's log, or on a
missing output. ``times.txt`` keeps the time of each step.

What each view holds
--------------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``acetate_pim.gds``
     - The flow's merged GDS, copied: standard cells with the kit's layout,
       pins on datatype 251 with labels on datatype 2, and the die polygon
       on 235/0
     - ``scripts/views_gds.py``
   * - ``acetate_pim.sram.txt``
     - What the GDS holds for the SRAMs (below), with the place and
       orientation of each
     - ``scripts/views_gds.py``
   * - ``acetate_pim.lef``
     - Abstract: SIZE of the bounding box, every signal pin on its edge and
       layer, VDD and VSS as their M7 straps, obstructions on every layer
       up to M7 cut to the L
     - layout tool, then ``scripts/views_lef.py``
   * - ``acetate_pim.v``
     - Final netlist with the scan chains, fill and taps left out
     - copied from the flow
   * - ``acetate_pim_SS.spef``, ``acetate_pim_FF.spef``
     - Parasitics of the routed block
     - layout tool, extraction with the kit's rules
   * - ``acetate_pim_{full,reduced,shift}.sdc``
     - Constraints of each mode for the top, assembled from ``constraints/``
     - layout tool (mean arrival), then ``scripts/views_sdc.py``
   * - ``acetate_pim_{full,reduced,shift}_{SS,FF}.lib``
     - Timing model of each mode at each corner, one cell ``acetate_pim``
       with the forwarded clocks ``s_axis_aclk`` and ``m_axis_aclk``
     - layout tool, then ``scripts/views_lib.py``

SRAMs in the GDS
~~~~~~~~~~~~~~~~

The kit has no layout for its fakeram SRAMs. The GDS holds each of the two
SRAM masters (``fakeram_256x128``, ``fakeram_256x64``) as an empty cell of
that name, without shapes, pins or outline, and each of the eight SRAMs as
an instance of it at its place. A DRC or LVS run of the GDS therefore sees
no SRAM. The top must merge the memories' layout under these cell names
before DRC, LVS or tape-out. The script checks that the cells are empty,
so the note cannot go stale.

The notch
~~~~~~~~~

The kit's technology LEF has no OVERLAP layer (it is commented out), so a
top flow on OpenROAD cannot read an L through OVERLAP shapes. The LEF
therefore gives the bounding box as SIZE and the L as obstructions: two
rectangles on each layer from the implants up to M7, so the notch is open
on every layer and M8 and M9 are open over the whole block. The top's
router can use the notch as it stands. OpenROAD's placers treat a block as
its SIZE box, so standard cells go into the notch only if the top gives it
back as placement area (rows cut to the L, or a placement region). Pins
on M4 to M7 lie under the obstructions of their layer, as in the layout
tool's own abstract, and are reached from the edge.

Constraints for the top
~~~~~~~~~~~~~~~~~~~~~~~

Each mode's SDC is the mode file with every file that it sources inlined,
comments and reasons included, so it cannot drift from ``constraints/``.
Two changes are made:

* ``set_driving_cell`` and ``set_load`` are left out, because the top's own
  drivers and loads apply at the ports.
* The port budgets count from the register nearest each clock's mean
  arrival. That register is found on the routed block with both corners
  and their parasitics loaded and named in the SDC, which then sources no
  file from outside.

The SDC names the block's ports and leaf pins, so it applies to the block
in flat timing of the top (netlist and SPEF, with ``current_instance`` on
the block) and as the record of the budgets the block was closed to. Note
that sign-off picks the reference register at each corner alone, and the
hand-off SDC names one for both corners. With the driving cells also gone,
the flat block read the ingress hold at FF at -0.13 ps on the previous
layout (``s_axis_tdata[495]``, full mode), where the flow's final report
read 2.5 ps. Any driver
at the top adds more delay than that, but the top should know the ingress
inputs have no hold margin of their own at FF.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, one mode at one corner,
with that corner's SPEF and the mode's hand-off SDC, so that no
driving cell is counted into the arcs.

The read-back found that the layout tool's model carries the derates
(0.95 early, 1.05 late) in its setup and hold arcs but not in its
clock-to-output arcs or the combinational arcs of the forwarded clocks.
Against the flat block those arcs were about 5% fast late and 5% slow
early, so the model read up to 54 ps more slack at SS on outputs:

::

    m_axis_tdata[0] to clk_hi, full SS, flat block:  data arrival 442.49 ps
    same arc in the model as written:                data arrival 421.77 ps

``scripts/views_lib.py`` scales the delay tables of those arcs by the
derates read from the mode's SDC (the groups with an ``sdf_cond`` hold the
early times). The top must not derate the models again.

.. list-table::
   :header-rows: 1

   * - Model minus flat slack (ps), full SS
     - Min
     - Max
   * - As written by the layout tool
     - -6.2
     - +53.8
   * - Derates applied to the delay arcs
     - -6.2
     - +0.01

Read-back
---------

``make views-check`` runs fresh sessions and ``scripts/views_check.py``
compares:

* LEF against GDS: SIZE equals the bounding box of the GDS die polygon,
  the obstructions on each layer equal the die polygon exactly, every LEF
  pin shape (signal and supply) has a GDS pin box on the same layer within
  0.005 um that carries the pin's label, and every GDS pin box and label
  belongs to a LEF pin.
* Ports: the netlist, the LEF and each of the six models have the same
  811 ports with the same directions, and each model has the two
  forwarded clocks as clock outputs.
* Timing: the flat block (hand-off netlist and SPEF with the cell
  libraries) and each model (alone in a wrapper of the block's ports) are
  timed under the same boundary constraints, the model's without the
  statements that name pins inside the block and without derates. Each writes the worst setup
  and hold slack of every data port against each clock, and of each stream
  port against its forwarded clock. Budgets count from the clock edge at
  the port here, because a model has no register to refer to, and the flat
  block is timed without reconvergence pessimism removal (see below).

The pin tolerance of 0.005 um is a fifth of the narrowest pin (0.024 um),
so a pin moved by its own width cannot pass. The timing tolerance is
one-sided: a model may read at most 2 ps more slack than the flat block
and at most 10 ps less. An optimistic model hides a miss at the top, so it
gets the tight bound, which is still well above the 0.01 ps seen. A
pessimistic one only costs margin, and 10 ps is the hold uncertainty on
every clock.

Results on the 52% outline:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Port checks
     - Model minus flat (ps)
     - CRPR the model lacks (ps)
   * - full
     - SS
     - 2,958
     - -1.19 to +0.01
     - 33.0
   * - full
     - FF
     - 2,958
     - -2.66 to +0.01
     - 21.3
   * - reduced
     - SS
     - 2,958
     - -1.19 to +0.01
     - 32.1
   * - reduced
     - FF
     - 2,958
     - -2.64 to +0.01
     - 20.5
   * - shift
     - SS
     - 2,958
     - -1.21 to +0.01
     - 29.3
   * - shift
     - FF
     - 2,958
     - -2.58 to +0.01
     - 19.4

Every geometry and port line passed (811 signal pins on M4 to M7, 36 supply
shapes on M7, 847 GDS pin boxes, 813 labels). Every model reads the same
or less slack than the flat block, by at most 2.7 ps, which is within the
tolerance. On the previous layout the largest difference was 6.3 ps, on
the hold arc of ``m_axis_tready``.

Notes on the comparison:

* A forwarded clock and the block's registers share the clock tree. Flat
  timing removes the reconvergence pessimism of the common part, which a
  model cannot carry, so at the top the model reads forwarded-clock checks
  up to 33 ps (SS) and 21 ps (FF) worse than the flat block. This is why the
  comparison is made without it.
* The bounds from ``clk_sel``, ``rst_n`` and ``hresetn`` to the
  synchronizers are ``set_max_delay`` to pins inside the block. The model
  leaves such exceptions out (the layout tool warns of it), so these three
  ports are not compared, and the top must time them flat.

The check fails on bad views (``make views-check-bad``):

.. list-table::
   :header-rows: 1

   * - Bad input
     - Report
   * - LEF with ``s_axis_tdata[7]`` moved 0.02 um along the left edge
     - ``FAIL pins``: the labelled GDS box is no shape of the LEF pin, and
       one GDS pin box has no LEF pin
   * - full SS model with the setup arc of ``s_axis_tdata[7]`` 5 ps shorter
     - ``FAIL timing full SS``: model minus flat up to +5.00 ps

Run times
---------

On the previous layout, one job at a time with four threads, ``make
views`` took 77 s from nothing (the three mean-arrival sessions 9 to 12 s,
the six models 5 to 7 s each, the GDS copy 5 s), ``make views-check`` 17 s
and ``make views-check-bad`` 9 s. The 52% outline took about the same,
beside a sign-off run.

Not checked
-----------

* The models' clock-tree arcs (``min_clock_tree_path``,
  ``max_clock_tree_path``), pulse width and period checks, pin
  capacitances and limits are written by the layout tool and not compared.
* Port timing under the hand-off budgets themselves (from the mean
  arrival) is not compared, since a model has no register to refer to.
* The SDCs were read by the layout tool on the block alone, not at a top
  through ``current_instance``.
* The SS and FF SPEF come from one extraction, because the kit's rules
  hold one process corner. They match the flow's ``final.spef`` in size;
  1,136 of 2.17 million lines differ, in the numbering of the ECO's nets,
  and the two were not compared value by value.
* The GDS gets no DRC or LVS here, and the LEF has no antenna values.
