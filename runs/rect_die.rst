Rectangular die (release 3.0): release 2.3's function on a rectangle of the L's height
======================================================================================

Release 3.0 puts release 2.3's patched sources and synthesis netlist on a rectangle with the L's
height and west edge, the match output on the east edge and all eight macros in one band along
the north edge (``rect.mk``, ``flow/settings/rect``). All runs below are on this machine in the
working tree. The floorplan runs 1 to 3 came before the flow changes were
committed (working tree on c4d9b03). The routed layout and its sign-off runs are those of commit
5222cc3 with the working tree's changes. The figures are the runs' own report lines.

Outline
-------

The core keeps the L's 698 rows (188.46 um). Our utilization script on the rectangle's floorplan
database (``build/rect/flow/2_macros.def``) reads 5,536.1 um2 of cells and taps (3,621 taps) and
8,426.9 um2 of macros, 13,963.0 um2 in all. Release 2.3's own floorplan database holds 14,000.7
um2 (4,912 taps) and starts at 51.9 % over its L.

- 52.0 % would need a core of 26,852 um2, 142.48 um wide, which is 2,639 sites (142.506 um) and a
  die of 144.666 x 190.62 um = 27,576 um2. That is over the locked goal ``die_area_um2 <=
  27450``.
- The widest whole number of sites within the goal is 2,626 (141.804 um). The core is 26,724.4
  um2 and the die 143.964 x 190.62 um = 27,442.4 um2.
- The start is 13,963.0 / 26,724.4 = 52.2 %.

Utilization over the rectangle by stage: 51.9 % at ``1_floorplan`` (no taps yet), 52.2 % at
``4_pins``, 55.6 % at ``7_scan_stitch``, 56.2 % at ``7_spares``, 56.8 % at ``8_place``, 59.4 % at
``9_cts`` and 59.9 % on the final layout.

Floorplan runs
--------------

**1. Trial placement without spares** (``build/rect/trial``, the digest block abutting the last
translation macro). The placement read, with ideal clocks at 1.2 GHz, +123.2 ps of setup at SS in
``full``, +257.3 ps in ``reduced`` and +16.7 ps of hold. Release 2.3's placement, with spares,
reads +88.5 / +257.2 ps. The worst placed path runs from the ingress ``pkt_bank`` to the parser's
first stage, a logic path and not a macro path. The global route estimate on it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Rectangle, trial
     - Release 2.3
   * - Track demand
     - 626,586 of 4,351,824 (14.4 %)
     - 663,858 (15.0 %)
   * - Tightest gcell
     - 104 % at (28.5, 67.3) um
     - 105 %
   * - Die above 100 %
     - 0.2 %
     - 0.0 %

The unit boxes that the specification gives for the placement come from this run. Our
utilization script stopped on it (``die is not an L with a northeast notch``), since the shared
scripts read every die as an L. The scripts now take the outline from the settings (the design
review, finding R2).

**2. First full run** (digest block snapped up onto the site grid against the last translation
macro, 0.026 um apart; 70 spare clusters, 1,260 cells). The tree stage read +5.2 ps of setup in
the flow's constraints and global route +10.3 ps (release 2.3: +56.8 and +40.3 ps). The worst
path ran from ``pkt_bank[107]`` in the ingress to the parser's ``stage1_proto[7]`` through 20
logic levels, with the launch clock at 310 ps against 270 ps at capture. Detailed route stopped
with two markers left::

    routing markers: 2

Both are Metal Spacing on M4, between ``u_core.u_nat.g_way[3]`` and
``u_core.u_translated.g_way[0]`` or ``u_core.u_inner.g_way[0]``, at x 94.960 to 94.986 um. The
macros' M4 supply bars run to their edges at different heights, so two macros 26 nm apart break
the spacing rule between those bars. We put a gap between the two blocks
(``digest_translation_gap``).

**3. Gap of 1.0 um** (1.052 um after snapping). The spare plan took the gap for a macro channel
and stopped::

    spare_plan: no room for a cluster in the channel at x 95.49 um

The plan counts every gap between macros from 1.0 um up as a channel. We set the gap to 0.5 um
(0.512 um after snapping), which holds no row once the 0.5 um row halos are cut and is no
channel.

**4. Gap of 0.5 um, digest channel 13.952 um** (the layout that went on, 69 clusters, 1,242
cells). The stages read:

.. list-table:: Worst slack at each stage, flow constraints at 1.2 GHz (ps)
   :header-rows: 1

   * - Stage
     - Rectangle, setup / hold
     - Release 2.3, setup / hold
   * - Clock tree, after repair
     - +21.6 / +10.0
     - +56.8 / +10.0
   * - Global route, after repair
     - +43.1 / +7.7
     - +40.3 / +8.1
   * - Detailed route
     - +48.2 / +4.9
     - +65.3 / +6.0

Global route ended with no overflow (the extra iterations went from 55 tracks on 50 gcell edges
to 0), with its tightest area at 109 % around (30.8, 51.3) um and 0.2 % of the die above 100 %,
and 474,549 um of wire (release 2.3: 103 %, 0.0 %, 493,662 um). Detailed route left 0 markers.

The hold ECO's first round stopped. ``hrdata[12]``, an output port, held by 4.18 ps in ``shift``
at FF, under the 5 ps guard, and could not be buffered::

    build/rect/flow/eco_misses.shift.fast:hold hrdata[12] 4.18

The ECO script buffered instance pins only, and the timer found no pin of that name. In
``flow/eco.tcl`` an output port now gets its buffer after the driver of the port's net. The run
then closed::

    eco: nothing misses after 1 rounds

**5. Sign-off of that layout.** ``acetate_pim_rect`` with ``--record`` gave SIGNOFF PASS, 29
passed, in 30 min 11 s, and ``acetate_pim_rect_1000`` with ``--record`` gave SIGNOFF PASS, 29
passed, in 30 min 10 s (tables below).

**6. A longer reach for the forwarded clock's branch (not adopted).** At the tree stage the
registers' mean read 198.5 ps (placement estimate) and ``s_axis_aclk`` 169.1 ps from the
second-level net ``clknet_2_0__f_net3024``. No deeper ungated net of the tree lies within the
grade's 60 um of its pin, at the north end of the ingress span beside the translation macros.
``m_axis_aclk`` read 193.6 ps, inside the 20 ps tolerance, and was not moved. We repeated the
flow from the floorplan in ``build/rect/try`` with ``port_branch_reach`` at 120 um::

    port branch clkbuf_s_axis_aclk: s_axis_aclk from clknet_2_1__f_net3024, late arrival 185.2 ps
      (was 169.1 ps from clknet_2_0__f_net3024)

Global route read +39.1 ps (run 4: +43.1), and one ECO round closed hold. Routed and extracted
(``make forwarded-clocks`` on that folder), the registers' mean at SS in ``full`` was 307.7 ps and
the forwarded clocks left 55.0 ps (``s_axis_aclk``) and 34.4 ps (``m_axis_aclk``) before it, against
67.4 and 40.9 ps in run 4. From the tree stage to the routed layout the registers' mean grows by
about 110 ps, mostly in the leaf levels and the gated branches, while a port hung on a
second-level net grows far less. The alignment judges placement estimates, so a branch within
13 ps there still ends 55 ps early. We did not adopt the setting: 12 ps for a new layout and two
more whole sign-off runs. A real fix needs the alignment judged on the routed layout, for example
a delay chain ahead of each forwarded port in the ECO stage.

**7. The layout rebuilt from the committed files.** A fresh clone of 85ec00b rebuilt every stage
of run 4 to the same DEFs up to ``12_fill``, but not the final one (final DEF 2dd3c215... against
434ae45d...). In run 4 the first ECO round had run the script before its fix: it buffered
``u_core.u_front.u_ingress.hold_data[1389]$_DFF_P_/D`` (4.84 ps), stopped on ``hrdata[12]`` after
writing the final files, and the fixed round then added the port's buffer alone. From the
committed files one round buffers both endpoints::

    eco: hrdata[12] at 4.18 ps, 1 hold buffers
    eco: u_core.u_front.u_ingress.hold_data[1389]$_DFF_P_/D at 4.84 ps, 1 hold buffers
    eco: nothing misses after 1 rounds

We rebuilt the working tree's final stage from the committed files, which gave the fresh clone's
final DEF and GDS (2dd3c215..., d88a9925...) byte for byte, and signed that layout off again in
both bins with ``--record``. At 1.2 GHz it gave SIGNOFF PASS, 29 passed, in 30 min 52 s, with
every figure of run 4's run equal at the precision of ``runs/signoff.csv`` (setup +47.1 ps, hold
+5.7 ps, 31.72 mW, 385,456 um of wire), and our reports, scripts, forwarded clocks and views gave
the same lines as on run 4. The tables below hold for both.

Picture
-------

``doc/layout_rect.png`` shows the routed layout of run 4 (``make rect-picture``): the macro band
along the north edge, the translation channels on the west, the digest block in the north-east
corner, the ingress pins on the west edge and the match output on the east.

Final layout
------------

``make rect-report``, ``make rect-scripts`` and ``make rect-forwarded-clocks`` on the final files
of run 4, both corners in one session for the final report:

.. code-block:: text

   full     clk_hi     9667         30.9   49.5  242.8     323.3   25.2      218..293
   reduced  clk_lo     9667         31.0   47.7  242.7     321.3   25.2      216..291
   PASS full macro u_core.u_inner.g_way[0].u_sram.u_macro/clk 292.7 ps, limit 308.7 ps (insertion 350, register mean 308.7)
   PASS full macro u_core.u_translated.g_way[0].u_sram.u_macro/clk 218.1 ps, limit 308.7 ps (insertion 350, register mean 308.7)
   PASS SLVT share 7.06 %, limit 25 %
   utilization_rect_pct 59.9
   spare check: pass
   s_axis_aclk  full     SS      241.3  271.6  -67.4        -37.2
   m_axis_aclk  full     SS      267.8  298.3  -40.9        -10.4

The final report's ``shift`` hold at FF reads -2.9 ps on ``hreadyout`` with both corners loaded.
That is an artefact of the two-corner session, in which the reference register nearest the mean
moves. The one-corner hold report and sign-off read +5.4 and +5.7 ps at worst, on
``s_axis_tdata[365]``.

Every macro pin arrives within 350 ps and before the registers' mean in both rate modes. The
SLVT share rose from 3.75 to 7.06 % of the functional cells (6.88 % with the 1,242 spares),
within the 25 % limit. The scan shift passed through all 16 chains (SCAN PASS) and the
four-state check after reset passed (XPROP PASS) in both bins, and both natclear runs passed on
the routed netlist at 0.8333 ns and at 1 ns.

Our floorplan check passed on the spare stage's DEF (``make rect-check-floorplan``, first line
below), and failed as it must with ``s_axis_tdata[100]`` moved 0.5 um (``make
rect-check-floorplan-bad``, second line)::

    floorplan check: 0 failed
    FAIL s_axis_* pins exactly as release 1.1's: 551 of 552 in place, database units of 1/1000 um; s_axis_tdata[100] M4 (0 19556) (144 19580) FIXED, release 1.1 M4 (0 19056) (144 19080) FIXED

At the tree stage (``make rect-macro-paths``, ``make power-macro-paths``, full mode at SS,
1.2 GHz), the worst setup slack of the paths from each macro's read data is:

.. list-table::
   :header-rows: 1

   * - Macros
     - Release 2.3
     - Rectangle
   * - Translation macros
     - +149.8 to +169.1 ps
     - +144.2 to +192.3 ps
   * - Digest-table macros
     - +80.8 to +108.6 ps
     - +93.2 to +116.3 ps

Release 2.3 against 3.0
-----------------------

Sign-off figures unless noted. Release 2.3's are from its release runs in the fresh clone of
52d50cf (``runs/release_2_3.rst``), release 3.0's from the two runs with ``--record`` above.

.. list-table:: Timing per mode and corner (ps)
   :header-rows: 1

   * - Figure
     - 2.3, 1.2 GHz
     - 3.0, 1.2 GHz
     - 2.3, 1.0 GHz
     - 3.0, 1.0 GHz
   * - Setup, full, SS / TT / FF
     - +68.0 / +170.4 / +217.0
     - +47.1 / +149.5 / +204.5
     - +166.3 / +248.7 / +295.3
     - +125.5 / +227.8 / +282.8
   * - Setup, reduced and shift, SS / TT / FF
     - +271.8 / +312.5 / +331.7
     - +272.2 / +312.8 / +332.1
     - +350.2 / +390.9 / +410.1
     - +350.6 / +391.2 / +410.4
   * - Hold, full and reduced, SS / TT / FF
     - +22.3 / +14.7 / +4.9
     - +24.1 / +13.2 / +5.9
     - +22.3 / +14.7 / +4.9
     - +24.1 / +13.2 / +5.9
   * - Hold, shift, SS / TT / FF
     - +22.3 / +14.7 / +4.9
     - +24.1 / +13.2 / +5.7
     - +22.3 / +14.7 / +4.9
     - +24.1 / +13.2 / +5.7

.. list-table:: Power in the workload, mode ``full`` (mW)
   :header-rows: 1

   * - Component
     - 2.3, 1.2 GHz
     - 3.0, 1.2 GHz
     - 2.3, 1.0 GHz
     - 3.0, 1.0 GHz
   * - Total (goal 46.0 / 38.5 mW)
     - 32.08
     - 31.72
     - 26.93
     - 26.63
   * - Internal, switching, leakage
     - 5.860, 2.067, 1.117
     - 5.581, 1.964, 1.134
     - 4.886, 1.723, 1.117
     - 4.653, 1.638, 1.134
   * - Clock network
     - 2.275
     - 1.886
     - 1.904
     - 1.578
   * - Registers
     - 2.716
     - 2.716
     - 2.269
     - 2.269
   * - Combinational
     - 1.347
     - 1.373
     - 1.126
     - 1.151
   * - Macros
     - 25.746
     - 25.745
     - 21.627
     - 21.627

.. list-table:: Layout
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 3.0
   * - Die area
     - 36,438.9 um2 (bounding box of the L)
     - 27,442.4 um2
   * - Core area
     - 26,982.2 um2 over the L (35,618.9 um2 box)
     - 26,724.4 um2
   * - Utilization over the outline, start / routed (our script)
     - 51.9 / 59.4 %
     - 52.2 / 59.9 %
   * - Wire, vias
     - 404,410 um, 473,606
     - 385,456 um, 464,740
   * - IR drop, 1.2 / 1.0 GHz
     - 0.66 / 0.55 %
     - 0.42 / 0.35 %
   * - Core skew, both rate modes (our check)
     - 37.9 ps
     - 25.2 ps
   * - Insertion from clk_hi / clk_lo (our check)
     - 316.0 / 313.8 ps
     - 323.3 / 321.3 ps
   * - Macro clock pins, full rate at SS (our check)
     - 237 to 283 ps (mean 295.0)
     - 218 to 293 ps (mean 308.7)
   * - Forwarded clocks minus register mean, SS (s / m)
     - +2.1 / -9.8 ps
     - -67.4 / -40.9 ps
   * - SLVT share of functional cells (our check)
     - 3.75 %
     - 7.06 %
   * - Placed cells
     - 47,642 (1,512 spares)
     - 47,626 (1,242 spares)
   * - Cell area
     - 7,456.1 um2
     - 7,471.2 um2

The worst setup path at 1.2 GHz is now a port path: ``m_axis_tready`` to
``u_core.u_match.head_select[1]``, +47.1 ps, whose budget counts from the register nearest the
mean. The input passes three hold buffers, about 90 ps. The same path is the worst at 1.0 GHz
(+125.5 ps), where release 2.3's was ``m_axis_tready`` into the match head's clock gate
(+166.3 ps). Hold at FF is worst in ``shift`` on the ingress input ``s_axis_tdata[365]``
(+5.7 ps). The frozen check found ports, pins and pin order unchanged outside ``except`` in both
bins (``except`` allows 259 pin and 28 pin-order changes). Both power goals hold, and the goal
lines read ``power_mw 31.72 (at most 46)`` and ``26.625 (at most 38.5)``.

The macro band shortens the chain: from each translation macro to each digest-table macro the
distance is 55.0 to 130.3 um (92.6 um on average) against 127.4 to 246.8 um (187.1 um) on the L.
The clock network's power fell by 0.39 / 0.33 mW.

Views
-----

``make rect-views`` wrote both bins' views into ``build/rect/views/bin_1200`` and ``bin_1000``.
GDS, LEF, netlist and both SPEFs are equal in both bins. ``make rect-views-check`` gave 0 failures
in both bins (``PASS outline: LEF SIZE 143.964 x 190.62 um``, 811 signal pins and 26 supply
shapes found in the GDS at their LEF place, model minus flat from -6.00 to 0.01 ps). ``make
rect-lef-pins`` found the 552 ``s_axis_*`` pins and their shapes equal to release 1.1's LEF, and
``make rect-lef-pins-bad`` fails on one pin moved 0.5 um.

Not run or not settled here
---------------------------

- ``s_axis_aclk`` leaves 67.4 ps and ``m_axis_aclk`` 40.9 ps before the registers' mean at SS
  (run 6 gives the cause and the trial that was not adopted). Every figure above is run 4's.
- The setup loss at 1.2 GHz (+47.1 against +68.0 ps) is on a port path through hold buffers. We
  did not try to take the buffers off.
- The SLVT cells come from the placement stage's timing repair. Our SLVT script on each stage's
  DEF in the working tree (``scripts/slvt_share.py``, functional cells only) reads:

  .. list-table::
     :header-rows: 1

     * - Stage
       - Release 2.3
       - Release 3.0
     * - Spare creation (``7_spares``)
       - 835 SLVT, 2.33 %
       - 701 SLVT, 1.97 %
     * - Placement with repair (``8_place``)
       - 1,102 SLVT, 3.02 %
       - 3,696 SLVT, 10.10 %
     * - Clock tree (``9_cts``)
       - 1,740 SLVT, 3.89 %
       - 3,015 SLVT, 6.69 %
     * - Final
       - 1,732 SLVT, 3.75 %
       - 3,276 SLVT, 7.06 %

  In both logs of the placement stage, the repair finds one setup endpoint, the ``clk_hi`` gate's
  enable ``u_clock_mux.u_hi_gate.g_x4.u_icg/ENA``, which it cannot meet under ideal clocks
  (release 2.3 -220.3 to -215.4 ps, release 3.0 -210.3 to -204.5 ps), and then sizes all cells
  together. On the rectangle it swapped 4,672 cells for threshold (7,161 on the L) and the RVT
  count fell by 1,944, while on the L it rose. Why the same repair chose SLVT on the rectangle was
  not found; the tree stage's repair gives about 700 of them back.
- The fresh-clone ``make signoff`` of release 3.0 is recorded in ``runs/release_3_0.rst``.
- CI with the rectangle's steps and an early run of every configuration took 29 min 24 s on an
  otherwise idle machine (fresh clone of a8b3018, 52 steps passed), over the 20 minutes aimed at.
  One early run takes 266 s and about 1,080 CPU seconds alone, so the eleven take about
  11,900 CPU seconds, more than 13 minutes of the whole machine's 15 cores, beside the function
  checks, benches and five flows.
