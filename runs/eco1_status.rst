ECO 1: STATUS.clk_lo_active reads 0 in test mode
================================================

Functional ECO on the routed database of release 1.0 (tag ``v1.0``, commit eed0ad5). Release 1.0
stays as it is; release 1.1 is release 1.0 with this ECO. Figures below come from the working
tree at commit 5922093 and the layout that ``make eco1`` built there (the RTL patch and the
layout are unchanged since commit 90a07f4); the fresh-clone runs of release 1.1 are in
``runs/release_1_1.rst``.

The change
----------

STATUS bit 1 (``clk_lo_active``) is specified as "the core clock runs on ``clk_lo``". In test mode
the core runs on ``scan_clk``, but release 1.0 fed the bit from the ``clk_lo`` gate enable alone:
it read 1 in test mode with ``clk_lo`` running and ``clk_sel`` at 1, and X in four-state
simulation while ``clk_lo`` had not run since power-up (the listed miss of the ``testmode`` run).
ECO 1 masks the enable with ``~test_mode`` in front of its ``hclk`` synchronizer
(``eco/eco1_rtl.patch``)::

    pim_sync u_lo_active_sync (.clk(host_clk), .d(lo_active & ~test_mode), .q(host_lo_active));

``test_mode`` is static in every mode, so the mask adds no crossing and cannot glitch. It adds no
register, so the scan chains and the clock tree stay as they were.

The bench patch (``eco/eco1_tb.patch``) changes the ``testmode`` run: it reads
``STATUS.clk_lo_active`` after the power-up with the functional clocks parked (``clk_lo`` never
ran), and again with the functional clocks running, ``clk_sel`` at 1 and both resets applied so
that the ``clk_lo`` leg takes over, and expects 0 both times. Every run's power-up now also waits
for the bit to equal ``clk_sel & ~test_mode`` (see Mutants below).

``make eco1-src`` applies both patches with ``patch -p1 --fuzz=0`` to a copy under
``build/eco1/src``, rewriting a file only where its content changes. ``eco/design.json`` is the
design file of the patched sources.

The patched bench on the unpatched RTL
--------------------------------------

``make eco1-bench-unpatched`` runs the patched ``testmode`` run on release 1.0's RTL and passes only
when it fails:

- in four states: 412 errors; the reads of STATUS return ``0000000X`` from the first poll after
  power-up (the bench prints the first 60 errors);
- with every register starting at 0 (as in two-state simulation), 1 error::

    BENCH FAIL 29865.400 ns: test mode with clk_lo running and clk_sel at 1: STATUS.clk_lo_active reads 1, expected 0

The same patched run on release 1.0's routed netlist, in four states (``make bench-gate``), fails
with 412 errors, the same X reads. On ECO 1's routed netlist it passes.

The cone that was copied
------------------------

``flow/eco1_cone.tcl`` reads the netlist of the patched RTL (``build/eco1/synth/acetate_pim.v``,
34,357 cells) and writes the fan-in cone of ``u_lo_active_sync.stage[0]`` (``build/eco1/cone.txt``).
Synthesis now names the register ``u_lo_active_sync.stage[0]$_SDFF_PP0_`` (a flop with a
synchronous clear by ``test_mode``) rather than ``$_DFF_P_``, so the script finds registers by
their RTL name, without the suffix. The cone is three cells, ending at the port ``test_mode`` and
the output QN of ``u_clock_mux.lo_enable``:

.. list-table::
   :header-rows: 1

   * - Cell in the new netlist
     - Function
     - In the database
   * - ``_36895_`` INVx1
     - ``~test_mode``
     - reused: ``_36738_`` (INVx1 on the buffered ``test_mode``, net ``_11832_``, which also feeds
       the clock joins' ``~test_mode`` pins)
   * - ``_37297_`` INVx1
     - ``lo_enable`` from its QN
     - reused: ``rebuffer52`` (INVx1 on ``lo_enable``'s QN, a clone from timing repair that drove
       only the synchronizer's D through ``net52``)
   * - ``_59264_`` AND2x2
     - the mask
     - added as ``eco1__59264_``, output net ``eco1__35336_``

``flow/eco1.tcl`` reads release 1.0's final database and copies the cone by register name: a cone
cell is copied unless an existing cell of the same function already has the same input nets (one
that fed the changed register before is preferred). The register's D pin then moves from
``net52`` to ``eco1__35336_``; ``net52`` still has a load (the new gate), so nothing was swept.
The new gate started at the centre of the pins it joins; with every other cell locked and the
fillers removed, ``detailed_placement`` put it at (64.854, 15.120) um. Only the three nets whose
pins changed lost their wires; global route ran incrementally, then the detailed router (0
markers), then the rows were filled again. The stage took 19.4 s and 2.1 GB (8 threads).

Frozen check and targets
------------------------

``signoff/acetate_pim_eco1.toml`` includes the locked limits and keeps ``ports``,
``clock_tree``, ``placement``, ``pins``, ``pin_order`` and ``outline`` against release 1.0's
routed database, given as the DEF that the flow writes from it (``build/flow/final.def``). The
first try named the database itself (``final.odb``); sign-off's OpenROAD refused it ("incompatible
database schema revision 0.139 > 0.129"), since the flow's layout tool writes a newer schema. For
the same reason the configuration names the ECO's DEF and GDS and no database. Sign-off's figures
and the configuration's goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ECO 1
   * - cells_added
     - at most 10
     - 1
   * - cells_moved
     - 0
     - 0
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     -
     - 0
   * - nets_rerouted
     - at most 3
     - 3

The bound of 3 comes from the change: the new gate's output net (new), ``net52`` (loses the
synchronizer's D, gains the gate's input) and ``_11832_`` (gains the gate's other input). No other
net has a pin that changed, and the router changed no other net's wiring (a comparison of the two
DEFs net by net found the same three). Fillers are not counted by the frozen check; they were
removed and the rows filled again around the new gate.

Timing before and after
-----------------------

Sign-off's slack (ps), release 1.0 (release run of eed0ad5) and ECO 1 (whole run above):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - full
     - 111.0 / 111.0
     - 295.5 / 295.4
     - 35.70 / 35.70
     - 4.56 / 4.49
   * - reduced
     - 347.1 / 347.1
     - 408.5 / 408.5
     - 35.70 / 35.70
     - 5.26 / 5.26
   * - shift
     - 347.1 / 347.1
     - 408.5 / 408.5
     - 35.70 / 35.70
     - 3.85 / 3.77

TNS is 0 in every mode at every corner. The flow's own timing of the final layout, one mode and
corner a session with the flow's extraction (``make slack-report``, setup / hold, ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Release 1.0
     - ECO 1
   * - full SS
     - 99.70 / 35.56
     - 99.70 / 35.56
   * - full FF
     - 297.03 / 5.66
     - 297.03 / 5.66
   * - reduced SS
     - 344.91 / 35.56
     - 344.91 / 35.56
   * - reduced FF
     - 407.58 / 6.42
     - 407.58 / 6.42
   * - shift SS
     - 344.91 / 35.56
     - 344.91 / 35.56
   * - shift FF
     - 407.58 / 5.01
     - 407.58 / 4.68

The worst hold endpoints at FF are ingress inputs (``s_axis_tdata`` into the beat registers), far
from the new gate. They moved by 0.33 ps because the register nearest the mean clock arrival, from
which the port budgets count, is now another one (``u_core.u_front.u_aligner.coarse[535]``, 0.32 ps
earlier, in place of ``u_core.u_match.g_entry[3].entry[12]``); the clock arrivals themselves
differ by 0.01 ps at most.

The ECO's repair rounds (``make eco-rounds`` on ECO 1's folder) use a guard of 2 ps, not the
release's 5 ps. The release's guard covers sign-off's extraction reading up to 1.8 ps worse than
the flow's; 2 ps keeps that margin. The first run of ``make eco1`` used 5 ps: it listed the four
ingress endpoints at 4.68 to 4.85 ps and added a hold buffer in front of each, 4 cells and 8 more
nets for a 0.3 ps shift of the reference. That layout was discarded. With 2 ps no endpoint
misses and no round ran.

Verdict
-------

Whole run, working tree at commit 5922093 with the layout of ``make eco1``
(``signoff run signoff/acetate_pim_eco1.toml --record``)::

    SIGNOFF PASS acetate_pim_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``frozen`` 6 of 6 (cells_added 1, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 3), ``goals`` 6 of 6, ``bench`` 17 of 17 (all eleven runs), coverage 100 % of
lines and branches, mutants 30 of 30 (all) and 18 of 20 (control; the same two survivors as
release 1.0), ``equiv`` and ``rtl`` passed, ``gatesim`` 22 of 22, ``crossings`` 15 of 15, DRC,
LVS and routing clean, IR drop 0.62 %, power 46.27 mW, 44,008 placed cells, wire 403,741 um. The
run wrote the ECO's rows of ``runs/signoff.csv``. An earlier whole run with the first bench patch
gave the same verdict and figures.

Our scripts on ECO 1's layout (``make eco1-scripts``)::

    PASS full insertion 304.3 ps, limit 350 ps
    PASS full skew 39.3 ps, limit 80 ps
    PASS reduced insertion 303.0 ps, limit 350 ps
    PASS reduced skew 39.3 ps, limit 80 ps
    PASS SLVT share 1.22 %, limit 25 %
    utilization_l_pct 57.9
    SCAN PASS                          (16 chains, shift simulation)
    16 chains compared, 0 differ       (lengths and inversions against release 1.0)
    XPROP PASS                         (four-state check after reset, routed netlist)
    gate-level run +test=testmode: last line 'BENCH PASS'   (four states, routed netlist)

``make eco1-chains-bad`` shows the chain comparison failing on a table with one chain a flop
longer. Every run of the patched bench passes on the patched RTL in four states as well
(``make eco1-bench``, eleven runs, 15 s).

Mutants
-------

Sign-off's draw of mutants picked none of the new logic. ``make eco1-mask-mutants`` replaces the
mask with six mutants and runs the patched bench in four states until a run fails. With the first
bench patch, the mutant that holds the input at ``~test_mode`` (``lo_active`` stuck at 1)
survived every run: in functional mode the bit then always reads 1, and no run read it with
``clk_sel`` at 0. The bench patch now waits after every power-up for the bit to equal ``clk_sel &
~test_mode``, and all six mutants are caught::

    mutant 0 (mask removed): caught by +test=testmode
    mutant 1 (AND turned to OR): caught by +test=workload
    mutant 2 (test_mode not inverted): caught by +test=switchover
    mutant 3 (OR with test_mode): caught by +test=testmode
    mutant 4 (lo_active stuck at 1): caught by +test=workload
    mutant 5 (input stuck at 0): caught by +test=switchover

The stuck-at-1 mutant would have survived against release 1.0's bench too.

``make eco1-bench-unpatched`` fails on a bad input as well: its step that must fail, the patched
``testmode`` run with registers starting at 0, passes on the patched RTL, so the negated step
exits 1 there (run by hand with ``BENCH_DESIGN=eco/design.json``).

What failed or went unchecked
-----------------------------

- The first ``make eco1`` run added four hold buffers under the release's 5 ps guard (above); it
  was discarded.
- Sign-off's ``equiv`` and ``rtl`` compare the netlist with ``scan_en`` and ``test_mode`` at 0,
  and so does our own equivalence script. The mask's behaviour in test mode is therefore shown by
  simulation only (the ``testmode`` run in sign-off's bench and gate-level simulation, and in four
  states on the patched RTL and on the routed netlist), not proved. We tried our equivalence script
  with ``test_mode`` at 1 and ``scan_en`` at 0 on ECO 1's routed netlist against the patched RTL
  (a scratch option, not kept): after 12 min the checker gave no answer (exit 2, "no relation
  between the registers was found", 8,828 reference registers unknown), which is no proof.
- The hand-off views of release 1.1 are built from ECO 1's layout; they were read back by
  ``make views-check`` and not read into a top-level flow.
- Release 1.0's open items (SRAM estimates, IR drop fed at the M7 pins, 44,008 cells against
  50,000, thin ingress hold at FF, the two control mutants, the path-delay bounds left out of the
  timing models) stand unchanged.
