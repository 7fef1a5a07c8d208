hclk reset in a write's data phase (release 3.1)
================================================

A write whose data phase ended at either of the two ``hclk`` edges after ``hresetn`` fell was
performed with whatever the manager, already in reset, left on ``hwdata``. The register write
itself did no harm, because the internal reset then cleared the registers, but the command or
configuration transfer that it started reached the core first. A CMD write cut by ``hresetn``
with 0x0000_0002 on the bus cleared the translation table, and a cut SAMPLE_HI write carried 0 to
the core until the transfer after the reset. Releases 1.0 to 3.0 all behave so. This record
covers the mend, its tests and the new layout of the rectangle in both bins. All runs were made
in the working tree on top of commit 69433c6, one whole sign-off run at a time.

.. image:: ../doc/layout_hand_off.png
   :width: 400

Routed layout of release 3.1 with the mend (run 3 below).

Cause and mend
--------------

``pim_ahb_slave`` performs a data phase while ``good = active & size_ok & ~rst``, and ``rst`` is
``hresetn`` through the two-flop host reset synchronizer, so it asserts two edges after the pin
is first sampled low. A data phase that ends at either edge is performed. A synchronous design
cannot know at that edge whether the pin was low at it, so the mend delays what leaves the
``hclk`` domain instead:

- ``pim_cdc_handshake`` raises its request ``REQUEST_DELAY`` source edges after the take, and a
  source reset before then withdraws it unseen. The command crossing takes at the CMD write's last
  edge and uses 2. The configuration and snapshot crossings take one edge after their write, from
  the registered pending bits, and use 1. In both cases the request rises only if the pin was
  high at the write's last edge. The crossing's data are still captured at the take, so a command
  keeps the fields and DATA0..3 of its CMD write, and CMD_STATUS.busy is 1 from the end of the
  data phase as before.
- ``pim_ahb_slave`` ends a transfer that the internal reset catches in its data phase with OKAY
  and no effect (a counter read waiting for a snapshot held ``hreadyout`` low through the whole
  reset and completed after it). A flop recorded with each address phase tells this transfer from
  the first one after ``hresetn`` rises, which is still held until the reset ends.

The registers that a cut write loads keep that value for at most two cycles, with the manager in
reset, and the reset then clears them. The command reaches the core two ``hclk`` edges later than
before, and the configuration and snapshot one edge later. The bounds of the interface (32, 16
and 32 ``hclk`` cycles) still hold. The longest seen in a directed run with ``clk_hi`` were 10, 8
and 8 cycles, 12, 10 and 10 on ``clk_lo``, and 20, 15 and 14 ``scan_clk`` cycles in test mode.

The mend was then reviewed with directed simulations of cut transfers at 0.05 to 0.95 of the data
phase, close resets, pulses of 16 cycles, test mode and both clock sources. None of them let a
cut transfer take effect. One older fault held: the slave's address phase registers have no
reset, and coming up as a recorded write, with the reset synchronizer asserted and ``hready``
following ``hreadyout``, they kept ``hreadyout`` low through the whole power-up reset and
performed the write when it ended (the review's trace: a translation clear that no manager
issued). Release 2.3 does the same. The first transfer after ``hresetn`` rises is held for one
cycle at most, so the slave now also ends a recorded transfer that the reset holds for a second
cycle. A first try gated that flop with ``~hready`` and kept ``hreadyout`` unknown for the whole
reset in four-state simulation, because the flop then read its own output through the bus. The
flop now takes ``active & rst`` alone. ``doc/design_review.rst`` keeps the three faults (R1 to
R3).

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - Release 2.3's sources
     - Mended sources
   * - Bench run ``hresetdata``, 1.2 GHz (``+period_ns=0.8333``)
     - BENCH FAIL, 43 errors: the entry reads 0 after a cut CMD write with a clear on the bus,
       the other binding after one with a write on the bus, 0 of 4 pairs translated, 23 of 80
       packets without a record after the cut SAMPLE_HI write, ``hreadyout`` low at 14 of 14
       edges of the cut counter read
     - BENCH PASS
   * - Bench run ``hresetdata``, 1.0 GHz
     - BENCH FAIL, the same 43 errors
     - BENCH PASS
   * - Every run of both design files (``make rect-bench``, ``rect-bench-1000``)
     -
     - 12 of 12 passed in each bin
   * - Host unit bench, three seeds from random states and three from a power-up write
       (``make rect-unit``)
     - power-up write: ``hreadyout low while hresetn is low`` at every edge after 20 ns, and
       ``CMD after power-up: 0x020 reads 0x00020a01``
     - BENCH PASS, six runs
   * - Four-state check on the RTL at 1.0 and 0.8333 ns (``make rect-xprop-src``)
     -
     - XPROP PASS, 0 unknowns
   * - Sign-off lock, design, bench, coverage and mutants of the 1.2 GHz level
     -
     - all passed; mutants 100 %, control 90 % (survivors 98 and 99, as release 2.3's)

``make rect-bench-unpatched`` and ``make rect-unit-unpatched`` hold the failures on release
2.3's sources by their messages. The review's directed runs (phantom command at power-up, cut
transfers at ten phases) are not part of the project.

Three things of the bench had to change with the mend, in the same patch:

- The natclear run timed its phases from the CMD write, with the command taken three or four core
  edges later. It now adds the two ``hclk`` edges of the request delay in core edges of the rate
  in use (8 at ``clk_hi``, 5 at ``clk_lo``).
- The reset run checks that its refused translation writes land in every slot of the clear. The
  writes now come one every ten ``hclk`` cycles (13.3 slots) instead of eight, and with 32 rounds
  the rounds' shifts left 14 to 31 slots without a write in each bin. 48 rounds missed 13 to 21,
  and pacing the writes at 12 cycles still missed one slot at 64 rounds. The run now makes 64
  rounds by default at the writes' own pace, which covers every slot, and its stream starts two
  ``hclk`` cycles earlier so that the first writes still reach the first slots.
- Sign-off allows at most 12 runs per design file, so the rectangle's design files run the
  encaps, ipv6flow, nat and sampling cases in one run instead of two to make room for
  ``hresetdata``.

Layout
------

The rectangle now has sources and a netlist of its own (release 2.3's patched sources with
``rect/hreset_rtl.patch`` and ``rect/hreset_tb.patch``, synthesized with release 2.3's settings).
Synthesis gave 34,557 cells and 10,372 flops, against release 2.3's 34,155 and 10,366.

- **Run 1** (discarded). The pin stage places the south edge's pins under the centre of registers
  from a trial placement, and the new netlist moved that centre from 65.25 to 63.8 um (63.2 um
  with the final sources). All 127 pins of the south edge moved, by up to 3.3 um with the final
  sources, which breaks the abstract that release 3.0's top holds. The rectangle's settings now give the centre (``south_centre_x``, 65.251694 um, release
  3.0's own). With it, release 2.3's netlist still gives release 3.0's pin-stage DEF byte for byte
  (d28dace3...) and the new netlist the same DEF but for its unplaced cells and nets. The pin gate
  (``make rect-pins-gate``) now compares that part, by the checksum 1f0671c1..., and still refuses
  a pin moved by 0.5 um.
- **Run 2** (discarded). Pins held, before the review's fault was mended.
- **Run 3**. The layout of this release. The forwarded-clock step added 4 cells on
  ``s_axis_aclk``'s branch and 3 on ``m_axis_aclk``'s in one round, the hold recovery kept all 3
  hold buffers on the ports' worst setup paths (with 14.3 to 14.6 ps of hold, each would fall
  under the 8 ps guard without its 10 to 12 ps of delay),
  and one ECO round left nothing under the 8 ps guard. The whole ``make rect-layout`` took
  9 min 14 s.

Sign-off of run 3, one run at a time, with ``--record``:

.. code-block:: text

    SIGNOFF PASS acetate_pim_rect: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (15 min 55 s)
    SIGNOFF PASS acetate_pim_rect_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (16 min 49 s)

Final DEF a9c20b3c79a32faa91629bbacdad0e88, GDS b095155fa0ba5617d28dc78be3771954. The largest
single process of each run peaked at 8.6 and 7.9 GB; the whole run's peak was not measured. Both
runs' frozen check (ports, pins, pin order, outline against the layout's own pin stage) passed.

.. list-table:: Run 3 against release 3.1's layout before the mend (run 6 of ``runs/rect_hand_off.rst``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Before
     - Run 3, 1.2 GHz
     - Run 3, 1.0 GHz
   * - Setup at SS, full (sign-off)
     - +67.9 / +102.1 ps (1.0 GHz: ``rst_n`` input)
     - +66.3 ps
     - +99.3 ps (``rst_n`` input)
   * - Setup at SS, reduced and shift (sign-off)
     - +102.1 / +102.1 ps
     - +99.3 ps
     - +99.3 ps (``rst_n`` input)
   * - Hold at FF (sign-off)
     - +7.8 ps
     - +6.0 ps (shift, ``s_axis_tdata[203]``); full +7.1
     - +6.0 ps (as at 1.2 GHz)
   * - Power in the workload (sign-off)
     - 31.78 / 26.67 mW
     - 31.65 mW (macros 25.64)
     - 26.57 mW (macros 21.54)
   * - Static IR drop (sign-off)
     - 0.42 / 0.35 %
     - 0.53 %
     - 0.44 %
   * - Skew, insertion from ``clk_hi`` / ``clk_lo``
     - 35.9 ps, 302.6 / 298.6 ps
     - 25.0 ps, 332.1 / 328.7 ps
     - as at 1.2 GHz
   * - Macro clock pins, full rate at SS (register mean)
     - 265 to 277 ps (282.6)
     - 258.6 to 285.9 ps (319.8)
     - as at 1.2 GHz
   * - Forwarded clocks minus register mean, ``s`` / ``m``, SS
     - -14.4 / -1.8 ps
     - -4.2 / +2.1 ps
     - as at 1.2 GHz
   * - Forwarded clocks minus register mean, ``s`` / ``m``, FF
     - -8.5 / -3.6 ps
     - -9.0 / -6.1 ps
     - as at 1.2 GHz
   * - SLVT share of functional cells
     - 2.67 %
     - 4.79 %
     - as at 1.2 GHz
   * - Placed cells, wirelength, cell area
     - 47,046, 393,416 um, 7,422 um2
     - 47,908, 391,802 um, 7,577 um2
     - as at 1.2 GHz
   * - Routed utilization over the rectangle
     - 59.7 %
     - 60.3 %
     - as at 1.2 GHz

Our scripts on run 3 (``make rect-scripts``) passed in both bins: skew, insertion and macro pins,
SLVT share, the spare check, SCAN PASS through 16 chains, XPROP PASS on the routed netlist and
both natclear runs. Both bins' views were written and read back by views-check with 0 failures,
and the LEF equals release 3.0's byte for byte (8cbae914..., ``make rect-lef-abstract``). The pin
gate passed on run 3's pin stage and refused the DEF with one pin moved by 0.5 um. Release 1.1's
views were built at the head for the ingress comparison (release 1.0's and 1.1's final DEFs came
out at their released 954353fd... and 2b3b704e...), and the LEF's 552 ``s_axis_*`` pins have
release 1.1's shapes (``make rect-lef-pins``). The forwarded clocks' table, the leads and the
asynchronous inputs' paths of the integration notes were measured again on run 3 (``make
rect-forwarded-clocks``, ``make rect-async-paths``): the block's own path with the setup time is
at most 51.3 ps (``rst_n`` into the ``clk_hi`` leg) against its 150 ps budget.

CI passed in a fresh clone of f2aad90 on an otherwise idle machine, with ``HOME`` unset::

    ci: 38 passed, 0 failed (11 min 39 s)

Its rectangle steps included the pin gate on the fresh clone's own pin stage, the new failing
checks on release 2.3's sources (2 s and 22 s) and the host unit bench (21 s).

``make signoff`` ran in a fresh clone of f2aad90 beside the locked limits, with an empty build
folder, in 131 min 21 s (exit 0). Every step passed: each earlier release's layout came out at
its released MD5 (1.0, 1.1, 2.0's synthesis, 2.1, 2.2 and 2.3, DEF and GDS), the rectangle's pin
gate passed, run 3's final DEF and GDS came out byte for byte (a9c20b3c..., b095155f...), our
scripts and views passed on every kept layout, and the six whole runs gave, one at a time:

.. code-block:: text

    SIGNOFF PASS acetate_pim_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults        (15 min 56 s, peak 27.19 GB)
    SIGNOFF PASS acetate_pim_eco2_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults   (15 min 35 s, peak 26.03 GB)
    SIGNOFF PASS acetate_pim_power: 30 passed; not applicable: antenna, rebuilt, levels, faults       (17 min 44 s, peak 26.94 GB)
    SIGNOFF PASS acetate_pim_power_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults  (19 min 24 s, peak 26.53 GB)
    SIGNOFF PASS acetate_pim_rect: 30 passed; not applicable: antenna, rebuilt, levels, faults        (25 min 33 s, peak 29.53 GB)
    SIGNOFF PASS acetate_pim_rect_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults   (25 min 30 s, peak 28.91 GB)

The rectangle's two ran with ``--release``: their figures agreed with the rows recorded above,
and their goal lines passed (die_area_um2 27442, power_mw 31.653 and 26.568). The run was not
started at the beginning of a session, so it is not release 3.1's release run, and no tag was
set.

Not settled:

- Our final report reads the worst hold in ``shift`` at FF as +0.9 ps, on ``hrdata[3]``. Its
  session reads the constraints before it extracts the parasitics, so the port constraints take
  another reference register (``u_core.u_nat.back_din[2]``, 203 ps) than the ECO check and
  sign-off (``u_aligner.window_bank[365]``). The hold report and the ECO check read every path
  in ``shift`` at FF at 8.0 ps or more, and sign-off's worst hold there is +6.0 ps, on an input
  port.
- The SLVT share rose from 2.67 to 4.79 % with the new netlist, far below the 25 % limit. It was
  not traced.
- Releases 2.2 and 2.3, on the L, keep the fault. The integration notes tell their tops to let
  ``hresetn`` fall only while no write to the block is in its data phase.
