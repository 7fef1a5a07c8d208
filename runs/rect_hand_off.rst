Rectangular die, hand-off revision (release 3.1)
================================================

Release 3.1 is release 3.0's die rebuilt for hand-off. The function, netlist, floorplan, grid, pins
and abstract are release 3.0's, and everything from global placement on is new. All runs below
were made in the working tree on this machine, on top of commit 7ad3aad, one whole sign-off run
at a time. Figures are the runs' own report lines. Release 3.0's figures come from its
fresh-clone ``make signoff`` (``runs/release_3_0.rst``), whose layout the working tree kept as a
reference copy.

.. image:: ../doc/layout_hand_off.png
   :width: 400

Routed layout of release 3.1 (run 6).

Placement repair
----------------

Under ideal clocks the placer times a clock gate's enable as if the whole tree to come stood
behind the gate's clock pin (the log says so: ``Under ideal clocks, placement and repairs time the
enables of clock gates for the tree to come; a latency on a pin or a propagated clock ends
that``). The clock mux's two gates sit at the tree's root, right behind the clock port's buffer,
and their enables come from the leg flops beside them. In release 3.0's placement stage the repair
therefore met one endpoint that it could not meet, and sized the whole design for it::

    0 | ... | -210.279 | -210.3 | 1 | u_clock_mux.u_hi_gate.g_x4.u_icg/ENA
    final | ... | -204.468 | -204.5 | 1 | u_clock_mux.u_hi_gate.g_x4.u_icg/ENA
    [INFO RSZ-0051] Resized 7947 instances: 2310 up, 0 up match, 965 down, 4672 VT

A plain ``report_checks`` on the same database reads +256.5 ps on that path, and with the tree
built the gates' clock pins arrive 30.8 ps (``u_hi_gate``) and 31.4 ps (``u_lo_gate``) after the
port at SS. The rectangle's layout constraints (``constraints/rect/flow.sdc``) source the grade's
and give both clock pins a latency of 31 ps until the tree is built. From the tree stage on the
latency is not set and the clocks are propagated, so the endpoint is timed as sign-off times it,
and sign-off's constraints carry no latency or exception for it (on release 3.0's tree stage it
read +269.6 ps).

The repair's unmet endpoints and the SLVT share of the functional cells before and after it
(``scripts/slvt_share.py`` on each stage's DEF):

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 12 16

   * - Placement
     - Unmet endpoints at the repair's start
     - SLVT after global placement
     - SLVT after repair
     - Cells resized (of them Vt)
   * - Rectangle, release 3.0
     - 1, mux gate enable, -210.3 ps (-204.5 after)
     - 1.97 %
     - 10.10 %
     - 7,947 (4,672)
   * - Rectangle, latency only (run 1)
     - 1, ``u_nat.back_dback[27]``, -7.6 ps (met)
     - 1.75 %
     - 1.43 %
     - 16,283 (10,911)
   * - Rectangle, release 3.1 (latency and routability)
     - none (+5.2 ps at the start)
     - 1.75 %
     - 3.17 %
     - 11,808 (7,216)
   * - L, release 2.3
     - 1, mux gate enable, -220.3 ps
     - 2.33 %
     - 3.02 %
     - 10,443 (7,161)
   * - L with the latency (scratch run, not adopted)
     - 1, ``u_digest.stage0_din[12]``, -42.6 ps (met)
     - 2.33 %
     - 4.49 %
     - 8,661 (5,374)

So the artefact is what raised the rectangle's share: with the gate enables timed right its
placement ends at 1.43 % (3.17 % with the routability-driven placement it needs, below). It does
not explain why the L kept a low share. The L chased the same artefact with a repair of the same
size and ended at 3.02 %, and without it the L repairs a real 42.6 ps miss and ends higher, at
4.49 %. Why the whole-design sizing turned 8 points of cells to SLVT on the rectangle's placement
and under one point on the L's was not found. The L's flow is unchanged, and the scratch run is not
part of any release.

Global route and repair margins
-------------------------------

**Run 1** (latency only) overflowed one M5 track at global route, at (34.8, 49.0) um in the
parser's logic, where the placement had 110 % of what detailed routing can fill::

    M5   760042   112507   14.80%   0 /  1 /  1
    [INFO GRT-9011] Tightest area (30.8, 49.0) (33.1, 51.3) um: 112% of what detailed routing can fill

Two placements were tried to global route from the same pin stage. **Run 2**, at a density of
0.45, routed with no overflow (104 % at the tightest place) but left 4 endpoints failing at the
placement repair's start, +42.9 ps after it and 3.99 % SLVT. **Run 3**, with routability-driven
global placement (``flow/settings/rect/place.tcl``), routed with no overflow (101 %), kept
+52.0 ps at placement and 3.17 % SLVT, and was adopted.

**Run 4** (routability, repairs aiming at zero) routed clean and left +17.8 ps of setup at SS in
``full`` on the extracted layout, with the 30 worst endpoints between +17.8 and +40.0 ps, most of
them in the parser and the digest, and 3.04 % SLVT. **Run 5** keeps 30 ps in hand at the tree and global-route repairs
(``flow/settings/rect/cts.tcl``, ``route.tcl``) and gave +58.3 ps in our report and +67.9 ps in
sign-off, with fewer SLVT cells (2.68 %). Both bins gave SIGNOFF PASS with ``--record`` (final DEF
1ce88e6b...), but hold at FF read +4.7 ps, on a translation macro's write-data pin.

**Run 6** is run 5's layout with the ECO rounds mending every endpoint under 8 ps of hold in our
reading (``RECT_ECO_GUARD`` in ``rect.mk``), against 5 ps before. Flat timing at a top level can
read a block's hold 4 to 6 ps worse than the block alone, and sign-off read the worst endpoint
1.5 ps below our extraction. The rounds put one buffer on each of 14 endpoints (macro write-data
pins, scan inputs and ingress flops), then on one more::

    eco: 0 setup misses, 14 endpoints miss hold
    eco: 0 setup misses, 1 endpoints miss hold
    eco: nothing misses after 2 rounds

Sign-off's hold at FF rose to +7.8 ps, and setup did not move. Run 6 is the release's layout
(final DEF b691841e..., GDS ba20f216...).

Forwarded clocks
----------------

``make rect-layout`` runs ``forwarded-align`` on the routed database after the final stage. Each
round measures both rate modes at SS and FF on the extracted layout, one session each, and puts
delay cells (BUFx2, LVT) on each forwarded clock's own branch, right before its port, until its
rising edge is within 20 ps of the core registers' mean. The ECO rounds then check hold and setup
in every mode and corner.

On release 3.1's layout the tree stage had already hung ``s_axis_aclk`` on a deeper net
(``clknet_4_0_0``, 185.4 ps against a mean of 198.8 ps on placement estimates), and the routed
measurement found both ports within the tolerance, so the step added nothing::

    forwarded clocks: within 20 ps after 0 rounds

The step was run on a copy of release 3.0's routed layout to see it act. With a nominal cell delay
of 16 / 10 ps (SS / FF) it put four and three cells on the branches and overshot ``m_axis_aclk``
to +26.4 ps at SS, where it stops, since it never takes cells off::

    forwarded_align: m_axis_aclk is later than the mean by more than 20.0 ps at full SS, reduced SS; cells cannot be taken off

The cells measured 21.6 / 11.8 ps there. With 22 / 12 ps as the nominal delay it took three and
two cells in one round::

    s_axis_aclk: full FF -4.2 ps, full SS +0.3 ps, reduced FF -4.2 ps, reduced SS +0.3 ps
    m_axis_aclk: full FF +1.1 ps, full SS +7.7 ps, reduced FF +1.1 ps, reduced SS +7.7 ps
    forwarded clocks: within 20 ps after 1 rounds

Release 3.1's figures, late arrivals from the source port in ps (``make rect-forwarded-clocks``,
the same in both bins to 0.1 ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Register mean
     - Register spread
     - ``s_axis_aclk``
     - ``m_axis_aclk``
     - Port minus mean (s / m)
     - Release 3.0
   * - full
     - SS
     - 282.6
     - 266.7 to 302.6
     - 268.2
     - 280.8
     - -14.4 / -1.8
     - -67.4 / -40.9
   * - full
     - FF
     - 182.5
     - 170.0 to 199.6
     - 174.0
     - 178.9
     - -8.5 / -3.6
     - -41.0 / -25.0
   * - reduced
     - SS
     - 278.6
     - 262.7 to 298.6
     - 264.3
     - 276.9
     - -14.4 / -1.8
     - -67.4 / -40.9
   * - reduced
     - FF
     - 179.5
     - 167.0 to 196.6
     - 171.0
     - 175.9
     - -8.5 / -3.6
     - -41.0 / -25.0

Hold buffers on the port paths
------------------------------

Release 3.0's worst setup path at 1.2 GHz ran from ``m_axis_tready`` to
``u_match.head_select[1]`` (+46.7 ps) through three hold buffers, ``hold8892`` and ``hold8893`` on
the port's branch and ``hold8228`` behind the first NAND, 90 ps at SS. All three came from the
tree stage's hold repair. The hold reports give the cause:

- The port's minimum input delay is 0 from the reference register's early arrival, so at FF a
  capture register clocked late needs a real data path. In sign-off's view of release 3.0 the
  capture stood 29.3 ps after the reference (176.1 against 205.4 ps), and with 10 ps of hold
  uncertainty and 6 ps of hold time the port path needed about 45 ps.
- At the tree stage, on placement estimates, the same gap was 39.5 ps (182.0 against 221.5 ps),
  and the repair kept a 10 ps margin on top. The tree stage's two-corner session and a one-corner
  session agree there (+8.7 and +8.0 ps on ``head_select[1]``), so the corners' mix is not the
  cause.
- On the extracted layout the buffers left +15.0 ps of hold on ``head_select[1]`` and +31.1 ps
  on the endpoints behind ``hold8228``, which needed none of its 14 ps.

The fix is where the over-repair shows, on the routed database: ``hold-recover`` takes the hold
buffers on the 20 worst setup paths from the input ports and removes each one whose every hold path
at FF, in ``full`` and without it, keeps the ECO's 8 ps margin. A buffer with no hold path in
``full`` guards another mode and stays. The ECO rounds after it check every mode and corner. On a
copy of release 3.0's layout it took off ``hold8228`` alone (hold 29.9 ps, delay 10.5 ps) and
kept the other two (14.4 ps), and the worst setup went from +46.7 to +56.8 ps. On release 3.1's
layout::

    hold recovery: 3 hold buffers on the worst 20 setup paths from the ports
    hold recovery: hold9498 kept, hold 17.7 ps, delay 10.4 ps
    hold recovery: hold15438 removed, hold 23.7 ps, delay 11.5 ps
    hold recovery: hold15636 removed, hold 27.1 ps, delay 11.6 ps
    eco: nothing misses after 0 rounds

``m_axis_tready``'s worst setup path now has no hold buffer and +92.4 ps at SS, and one buffer is
left on its path to ``head_select[1]`` (+115.2 ps). Its hold at FF is +8.1 ps without buffers.

Sign-off runs
-------------

Both levels, one at a time in the working tree on run 6's layout, with ``--record`` (the
configurations' rows of ``runs/signoff.csv`` are written anew)::

    SIGNOFF PASS acetate_pim_rect: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (24 min 12 s)
    SIGNOFF PASS acetate_pim_rect_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (19 min 31 s)

Both frozen checks read ``ports 0 changes``, ``pins 0 changes``, ``pin_order 0 changes`` and
``outline 0 changes`` against the rectangle's own pin stage. The goal lines read
``bench_core_cycles_per_packet 3 (at most 3)``, ``die_area_um2 27442 (at most 27450)`` and
``power_mw 31.781 (at most 46)`` at 1.2 GHz, ``power_mw 26.672 (at most 38.5)`` at 1.0 GHz. Coverage is 701 of 701
lines and 257 of 257 branches, and the mutants are caught 30 of 30 and 18 of 20 (survivors 98
and 99, as before).

The hand-off views of both bins were written from run 6 and read back (``make rect-views
rect-views-check``: ``PASS views check, 0 failures`` in each bin, with the shares checked in every
mode). The LEF equals release 3.0's byte for byte (``make rect-lef-abstract``, MD5 8cbae914...),
and its 552 ``s_axis_*`` pins equal release 1.1's (``make rect-lef-pins``). Our scripts passed in
both bins (``make rect-scripts``): the spare check, the scan shift through all 16 chains, the
four-state check after reset, and both natclear runs at each bin's period.

Before and after
----------------

Release 3.0's figures are those of its release runs and of its layout kept in the working tree;
release 3.1's are run 6's. Sign-off's figures unless marked "ours".

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - 3.0, 1.2 GHz
     - 3.1, 1.2 GHz
     - 3.0, 1.0 GHz
     - 3.1, 1.0 GHz
   * - Setup, ``full``, SS / FF (ps)
     - +47.1 / +204.5
     - +67.9 / +126.7
     - +125.5 / +282.8
     - +102.1 / +126.7
   * - Setup, ``reduced``, SS / FF (ps)
     - +272.2 / +332.1
     - +102.1 / +126.7
     - +350.6 / +410.4
     - +102.1 / +126.7
   * - Setup, ``shift``, SS / FF (ps)
     - +272.2 / +332.1
     - +102.1 / +126.7
     - +350.6 / +410.4
     - +102.1 / +126.7
   * - Hold, ``full`` and ``reduced``, FF / SS (ps)
     - +5.9 / +24.1
     - +7.8 / +24.0
     - +5.9 / +24.1
     - +7.8 / +24.0
   * - Hold, ``shift``, FF / SS (ps)
     - +5.7 / +24.1
     - +7.8 / +24.0
     - +5.7 / +24.1
     - +7.8 / +24.0
   * - Hold buffers on ``m_axis_tready``'s worst setup path
     - 3
     - 0
     - 3
     - 0
   * - Forwarded clocks minus mean, SS (s / m, ps, ours)
     - -67.4 / -40.9
     - -14.4 / -1.8
     - -67.4 / -40.9
     - -14.4 / -1.8
   * - Forwarded clocks minus mean, FF (s / m, ps, ours)
     - -41.0 / -25.0
     - -8.5 / -3.6
     - -41.0 / -25.0
     - -8.5 / -3.6
   * - Core skew, ``full`` (ps, ours)
     - 25.2
     - 35.9
     - 25.2
     - 35.9
   * - Insertion, ``clk_hi`` / ``clk_lo`` (ps, ours)
     - 323.3 / 321.3
     - 302.6 / 298.6
     - 323.3 / 321.3
     - 302.6 / 298.6
   * - Macro clock pins at SS, ``full`` (ps, ours; register mean)
     - 218 to 293 (308.7)
     - 265 to 277 (282.6)
     - as at 1.2 GHz
     - as at 1.2 GHz
   * - SLVT share at 7_spares, 8_place, 9_cts, 10_global_route, final (%)
     - 1.97, 10.10, 6.69, 7.06, 7.06
     - 1.75, 3.17, 2.75, 2.68, 2.67
     - as at 1.2 GHz
     - as at 1.2 GHz
   * - Power, total (mW)
     - 31.72
     - 31.78
     - 26.63
     - 26.67
   * - Power: macros, clock, sequential, combinational, leakage (mW)
     - 25.74, 1.89, 2.72, 1.37, 1.13
     - 25.74, 2.04, 2.70, 1.30, 1.11
     - 21.63, 1.58, 2.27, 1.15, 1.13
     - 26.67C
   * - IR drop, worst rail (%)
     - 0.42
     - 0.42
     - 0.35
     - 0.35
   * - Wirelength (um)
     - 385,456
     - 393,416
     - 385,456
     - 393,416
   * - Placed cells, cell area (um2)
     - 47,626, 7,471
     - 47,046, 7,422
     - 47,626, 7,471
     - 47,046, 7,422

From release 3.1 the asynchronous inputs carry the top's share, so their paths (the block's
150 ps budget less its own path) set the worst setup in ``reduced`` and ``shift``, and in ``full``
at 1.0 GHz, so those rows no longer show the logic paths. The clock power rises by 0.15 mW with the
deeper tree, and the macro pins now arrive 6 to 18 ps before the registers' mean instead of 16
to 91 ps.

Reports and checks
------------------

- The final report now times each corner in a session of its own behind the tree
  (``REPORT_SESSIONS="slow fast"``, set by the rectangle's make variables). Release 3.0's
  two-corner session printed -2.9 ps of hold on ``hreadyout`` in ``shift``. Release 3.1's report
  gives +7.5 ps of hold at FF in ``full`` and +8.0 ps in ``reduced`` and ``shift``, against
  sign-off's +7.8 ps in every mode, so they agree in sign and within 0.3 ps. Setup at SS reads
  +58.3 ps there against sign-off's +67.9 ps on the same endpoint. The difference is the
  extraction: a session of ours on run 6 with sign-off's own SS parasitics
  (``parasitics/SS.spef`` of its run) reads the path at +68.0 ps, with 998.2 ps of data arrival
  against 1,006.8 ps from our extraction, and the capture clock 1.1 ps later.
- ``make rect-pins-gate`` rebuilds the pin stage and compares its DEF with release 3.0's
  pin-stage MD5 (d28dace3..., from release 3.0's fresh-clone ``make signoff``). It passed on every
  run above. ``make rect-pins-gate-bad`` moves ``s_axis_tdata[100]`` by 0.5 um in a copy of that
  DEF, and the gate refuses it::

      rect pins: build/rect/pins_bad/moved_pin.def is 83ca1ad3..., not release 3.0's d28dace32496575c7e735ca0bcc15ddb

- Release 2.3's views, written again with the changed views scripts, are byte for byte the
  earlier ones (every SDC, Liberty file and the LEF, in both bins), and ``make power-views-check``
  passes in both.
- Releases 2.1, 2.2 and 2.3, whose stages read the changed ``flow/global_place.tcl``, were rebuilt
  from global placement on and came out with their released final DEF and GDS MD5 (c14ef24f...
  and d900e6cb..., 13c4e223... and 40f02f56..., e7cf93e0... and b7202704...).

Asynchronous inputs
-------------------

The rectangle's sign-off constraints (``constraints/rect/signoff/bin_1200`` and ``bin_1000``)
source each bin's mode file, then the top's shares as ``set_input_delay -max`` on the three
ports, counted from the ideal edge of ``clk_hi`` or ``hclk``. The block keeps 150 ps of each
port's tightest bound over the modes: 683.3 ps for ``clk_sel`` and ``rst_n`` and 3,183.3 ps for
``hresetn`` at 1.2 GHz, 850 and 3,850 ps at 1.0 GHz. The block's budget came from release 3.0's
layout, where its path with the setup time was at most 64.7 ps. A ``report_checks`` there shows
the share in the arrival (``683.3 input external delay``). On release 3.1's layout the path is at
most 48.2 ps (``rst_n`` into the ``clk_hi`` leg), and the ports' worst slack is +101.8 ps in our
reading (``make rect-async-paths``) and +102.1 ps in sign-off's, which now sets the worst setup in
``reduced`` and ``shift`` in both bins and in ``full`` at 1.0 GHz.

Two checks were seen to fail on a bad input:

- Sign-off's timing with a 900 ps share on ``clk_sel`` and ``rst_n`` in the 1.2 GHz bin, more
  than their 833.3 ps bound (``make rect-async-bad``). On a copy of release 3.0's layout::

      FAIL  slack        45 of 54 items passed
      fail setup/full/SS: -0.12927 ns (at least 0), rst_n to u_core_reset_sync.stage[0]$_DFF_P_/D

  On release 3.1's layout the committed target ran whole (18 min 31 s) and failed as it must::

      FAIL  slack        45 of 54 items passed, 304 s
      fail setup/full/SS: -0.11462 ns (at least 0), rst_n to u_clock_mux.u_hi_input_sync.stage[1]$_DFF_N_/D
      SIGNOFF FAIL acetate_pim_rect_async_bad (not signed off): 7 passed; failed: slack
- ``make rect-views-async-bad`` takes the share lines out of the full-rate views SDC, and
  views-check refuses it in both bins::

      FAIL shares full: acetate_pim_full.sdc gives clk_sel none, rst_n none, hresetn none
      FAIL views check, 1 failures

CI
--

CI's lanes were rebuilt for the six levels. In a fresh clone of f8beb97 with an empty build
folder, on an otherwise idle machine, ``.ci/run`` passed every step::

    ci: 35 passed, 0 failed (11 min 8 s)

The longest steps were the early runs (401, 354 and 328 s) and the function checks of ECO 2 and
the rectangle (350 and 323 s). Coverage and mutants run on release 2.3's sources, which the
rectangle shares, and the step's log lists the survivors::

    PASS  mutants      2 of 2 items passed, 242 s
            note: survivor 98 (control): ...pim_cdc_handshake.sv:104: 'ack | finish' stuck at 1 in 'request_seen & (ack | finish)', in the logic of u_snap_crossing.ack
            note: survivor 99 (control): ...pim_clock_mux.sv:99: u_clock_mux.lo_take stuck at 1 in 'if (!lo_enable) begin', in the logic of u_clock_mux.lo_take

Not run or not checked
----------------------

- The L with the mux gates' latency was run to placement only, as a study.
- Flat timing at a top level was not run, so the hold margin it would leave is reasoned from the
  tool notes only.
- The hold recovery judges hold in ``full`` only, before the ECO rounds check the other modes.
- ``make signoff`` of the reduced head was not run whole here; its plan was read with
  ``scripts/signoff_all.py --dry-run``, and the release's fresh-clone run comes next.
- The layout's constraints give the asynchronous inputs no input delay (the grade's file), so
  placement and repair do not see the shares; the ECO rounds and sign-off do.
