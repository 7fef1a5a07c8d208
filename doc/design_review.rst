Design review
=============

The plan was reviewed against the statement of work before design work started, by working concrete
cases through it. A second set of cases was raised later by reading the plan. Every fault that held
is listed here with the fix we made and the test or run that covers it. Test names are runs of the
top-level testbench (``+test=NAME``), scripts under ``scripts/``, or flow stages recorded in
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's SRAM simulation models OR a write into the old word. The table clear leaves stale
       bits, an overwrite merges two tags, and ``m_axis_tvalid`` goes unknown after the first lookup.
     - high
     - Simulation uses our own model of each macro (same ports and read timing, unknown output
       while ``ce_in`` is low, plain overwrite). The documents say so.
     - The overwrite case (``+test=cases +cases=overflow,overwrite``) overwrites a used entry and
       reads it back; the back-end unit bench starts its memories at random; gate-level runs start
       from random state.
   * - R2
     - Standard CRC-32C is affine, so the XOR update of the digest after NAT misses by a constant
       and the translated table never hits.
     - high
     - CRC-32C polynomial with zero initial value and no final XOR over a fixed-length key with
       fixed field positions; the correction is the CRC of the changed bits at their positions.
     - Reference model self-test (translated-back digest after NAT equals the inner digest before
       NAT), seen to fail with a CRC initial value of all ones; the nat case.
   * - R3
     - A reply to a translated address is looked up by its source, misses, and never pairs with
       its pre-NAT copy.
     - high
     - Key on the source when it lies in the public pool, else on the destination; one read and a
       correction for each field.
     - The nat case (``+test=cases +cases=nat,sampling``), flows in both directions.
   * - R4
     - A plain packet seen at two taps hits the same partner in both tables and gives two records.
     - medium
     - One record per packet, with a flag for each table that hit; a second record only when the
       tables hit different partners.
     - The nat and encaps cases (pairs without NAT expect exactly one record; one packet hits two
       different partners and gives two records).
   * - R5
     - Packets of one IPv6 UDP flow, or a run of TCP pure acknowledgments, share one key and pair
       with the wrong copy.
     - medium
     - The key carries the IP payload length, the TCP acknowledgment number and the first 8 bytes
       of UDP payload.
     - The ipv6flow case (``+test=cases +cases=encaps,ipv6flow``): one IPv6 UDP flow and pure
       acknowledgments pair one to one.
   * - R6
     - ``clk_sel`` reversed early in a switch leaves both legs enabled and the core clock shows a
       10 ps low gap.
     - high
     - Four-phase ownership token between the legs; a leg enables its gate only while it holds the
       token, and passes it on only after its gate is off.
     - ``+test=switchover`` (reversals at swept phases, every forwarded clock pulse measured) and the
       clock-mux unit bench.
   * - R7
     - Resetting the mux legs either stops the clock before the core is reset or forces a leg on
       beside the other; a beat is accepted while the ingress is in reset.
     - high
     - Changed again by case S1 below: reset reaches the legs only through synchronizers and hands
       the clock back to ``clk_hi`` by the normal handshake; the core reset is asserted
       synchronously; ``s_axis_tready`` and ``m_axis_tvalid`` are forced low by it.
     - ``+test=reset`` at the minimum length in mid-traffic with the pulse monitor on.
   * - R8
     - ``rst_n`` after two beats of a packet makes the ingress misframe every later packet.
     - high
     - Frame on ``tlast``; after a core reset discard beats through the first ``tlast``; drop and
       count a packet whose ``tlast`` is not on its third beat.
     - ``+test=reset`` (resets after the first and after the second beat of a packet); the
       misframed case.
   * - R9
     - The clear after ``rst_n`` erases the host's translation entries, and a host write
       acknowledged during the clear is lost.
     - high
     - ``rst_n`` clears only the digest tables; the host clears the translation table by command;
       table commands are refused with a busy result during reset and the clear.
     - ``+test=reset`` (a host translation write reaches the core in each of slots 0 to 251 of
       the clear and is refused; slots 252 to 255 are not reached, because a write that arrives
       that late is answered after the clear; a populated translation table survives ``rst_n``).
   * - R10
     - The stage budget left out clock-to-output, and the translated-back digest stage with the
       range compare misses 1 GHz.
     - high
     - Stage budget of about 670 ps with RVT flops; the sample compare has its own stage before
       edge 4.
     - Sign-off timing at SS on the routed layout: the sample compare of edge 4 meets 1 GHz with
       69 ps to spare, and no other stage of the chain is among the worst paths (record of the
       first whole sign-off run).
   * - R11
     - The northwest arm cannot hold four translation macros with their channels and half of the
       ingress and aligner.
     - high
     - Ingress pins on the southern half of the west edge, datapath in the southwest quarter, the
       northwest quarter for the translation macros and their compare only.
     - ``scripts/check_floorplan.py`` in CI (pin sides and order, keep-outs, macro orientation),
       seen to fail on a turned macro; global routing with no overflow (records of the first
       route and the first sign-off checks).
   * - R12
     - The clock front end leaves no margin on the 350 ps insertion limit.
     - high
     - One join cell for the three legs, SLVT mux and tree cells inside the SLVT share, tree wires
       on M5 to M7; budget 55 ps driver and trunk, 75 ps mux, 220 ps tree.
     - ``scripts/clock_tree_check.py`` after the tree and on the routed layout: 36.3 ps of skew,
       307.2 ps of insertion from ``clk_hi`` and 303.1 ps from ``clk_lo`` (record of the first
       whole sign-off run).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An asynchronous ``rst_n`` that clears a leg's enable inside the ICG's setup window can pass
       a short pulse to the core and to both neighbours' forwarded clocks.
     - high
     - No asynchronous clear in the clock mux. ``rst_n`` enters each leg through a falling-edge
       synchronizer, and the enable changes only after a falling edge.
     - Clock-mux unit bench (reset at swept phases around the ``clk_hi`` edge); ``+test=reset`` with
       the pulse monitor.
   * - S2
     - The plan did not say which digest decides sampling. Sampling on the inner digest loses most
       NAT pairs under a partial range.
     - high
     - One decision, made on the translated-back digest (the inner digest when no translation
       hits), controls lookup and insertion in both tables.
     - The sampling case (pre-NAT copy in range, post-NAT inner digest out of range).
   * - S3
     - An asynchronously asserted core reset racing a clock edge loads the translation macros'
       write enable and address inconsistently, and a host entry is overwritten.
     - high
     - The core reset synchronizer asserts synchronously, so every core register sees it at one
       clean edge; the macros' enables come from registers cleared by it.
     - ``+test=reset`` (``rst_n`` during host writes with a populated table); structure of the reset
       synchronizer checked by the crossing analysis.
   * - S4
     - Nothing turned the functional clock legs off in scan shift; a functional clock parked high
       blocks ``scan_clk``.
     - high
     - The legs are joined by an AO222 cell gated by ``test_mode``, so the functional legs are off
       in shift whatever their clocks do; their ICG test enables are tied low.
     - Clock-mux unit bench with functional clocks toggling and parked high; ``+test=testmode``
       (core and host side on ``scan_clk`` with the functional clocks parked high, then
       toggling); scan shift simulation of the routed netlist with parked and toggling clocks.
   * - S5
     - The first AHB access after ``hresetn`` rises is lost when another slave drives ``hready``.
     - medium
     - The address phase is captured every cycle without reset (masters drive IDLE in reset);
       ``hreadyout`` stays low until the internal reset ends and the transfer is then performed.
     - ``+test=hreset`` (access in the first cycle after ``hresetn`` with ``hready`` high).
   * - S6
     - A short UDP payload brings padding or trailer bytes into the key, so two taps' digests differ.
     - medium
     - Key bytes beyond the UDP payload length are set to zero before the digest.
     - The shortudp case (``+test=cases +cases=shortudp,malformed,misframed``): payloads of 0 to 7
       bytes with different trailing bytes at each tap.

Review of the 1.2 GHz grade
---------------------------

The plan of the 1.2 GHz grade (release 2.0) was reviewed in the same way. The three findings are
minor; each fix is in the grade's locked limits or constraints.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - An AHB-Lite budget of 50% of ``hclk`` (1.667 ns at 300 MHz) lets a 1.4 ns path from
       ``haddr`` to a register pass sign-off, which then fails beside a fabric that keeps its own
       2.0 ns at 300 MHz.
     - minor
     - The grade's limits and constraints keep the fabric's fixed 2.0 ns on the ``h*`` ports
       (``constraints/ahb.sdc``, read by the grade's mode files), which holds at 250 and 300 MHz.
     - Sign-off's port check of the grade (``signoff run signoff/acetate_pim_fast.toml``: the
       ``constrained`` and ``sdc`` checks, SIGNOFF PASS; ``runs/fast_layout.rst``).
   * - G2
     - A switchover target of 417 ps cannot be met: ``clk_hi`` itself is high for 416.7 ps at
       0.8333 ns.
     - minor
     - The target is half the ``clk_hi`` period (416.7 ps), which the locked bench checks.
     - Switchover run at ``+period_ns=0.8333`` (``make fast-switchover``): shortest pulse 0.417 ns
       high and low in both directions, no record lost or duplicated (``runs/fast_layout.rst``).
   * - G3
     - An SDC period written as 1/1.2 ns (833.33 ps) is longer than the locked 0.8333 ns, so
       sign-off's clock check can fail on it.
     - minor
     - The grade's constraints give 833.3 ps (``constraints/fast/periods.sdc``).
     - Sign-off's timing checks of the grade (``slack``, ``sdc``: period_ns 0.8333 for
       ``clk_hi``, 1.3333, 3.3333 and 8.3333 for the others; ``runs/fast_layout.rst``).

The review also named a risk without a failing case: a wire-bound aligner stage would gain less
from the Vt mix than a logic-bound one. The baseline found no failing endpoint in the aligner and
no class that spends more than 2.5% of its delay on wire (``runs/fast_baseline.rst``).

Review of the ECO-ready base
----------------------------

The plan of the ECO-ready base (release 2.1: spare cells in the base layers, one die for both
speed bins) was reviewed in the same way, with the sign-off command's notes on ECOs. Three faults
held; the plan was fixed before the layout was built.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare flops placed before the tree and clocked "from the nearest leaf" have no leaf to
       join. With their clock pins open the flow holds about 120 unclocked registers and its
       unconstrained-endpoint check fails; with the pins on the root and the flops dont_touch,
       the tree builder stops, since it must move those pins to its leaves.
     - high
     - At creation each spare flop's clock pin joins the ungated root net of the clock that most
       of its cluster's 16 nearest registers have (the core clock mux's output, or the host
       clock mux's in the host region). Gates, ties and tie nets are dont_touch from creation;
       the flops become dont_touch right after the tree is built (``flow/cts.tcl``). Every spare
       is fixed at creation, and the spare check confirms after each stage that each keeps its
       master, place, orientation and ties.
     - CI's flow through spare creation (``make spare-ci-place``), whose stage runs the
       unconstrained-endpoint check with the spares in place; the tree stage's log
       (``spare flops set dont_touch: 168``, 164 flops on the core tree and 4 on the host tree,
       9,696 core sinks against release 2.0's 9,532); the spare check after every stage from
       the spare stage to the final DEF (``runs/spare_base.rst``).
   * - S2
     - A square 20 um grid gives 20 um of routed distance at a square's centre, not 15 um, and
       the macro channels get a cluster only by chance, so the translation compare in
       mid-channel is 15 to 35 um from a spare.
     - high
     - A staggered grid (cluster rows 54 placement rows apart, clusters 550 sites apart in a
       row, alternate rows offset by half), one cluster every 30 um along each macro channel,
       and a fill cluster wherever a site is still more than 15 um of Manhattan distance from a
       cell of some type (die edges, macro sides, the strip between the north macros and the
       notch). Reach is measured from every free site to the nearest cell of each type.
     - The spare check (``scripts/spare_check.py``) after every stage: count by region against
       the plan and the reach of each of the 14 types, worst 14.877 um on the placed and routed
       layout; and its failure with cluster c040 removed (``make spare-check-spares-bad``: the
       north arm counts 16 of 17 clusters, and the reach of every type rises to about 23.5 um).
   * - S3
     - Counted with the spares in, about 1,000 LVT spares dilute the SLVT share: 12,700 SLVT
       cells read 25.4% without them and 24.9% with them.
     - minor
     - The SLVT share is measured over the functional cells, the spares reported beside it
       (``scripts/slvt_share.py`` leaves out every instance whose name begins with
       ``spare_``).
     - Our SLVT script on release 2.1's final layout (4.94% over the functional cells, 4.78% with
       the spares); and its failure with the limit set between the two figures
       (``make spare-slvt-bad``), which the share with the spares would have passed.

Review of ECO 2
---------------

The plan of the metal-only ECO 2 (release 2.2: the translation interlock and ID revision 2 on
release 2.1's die, from its spare cells) was reviewed in the same way, with the sign-off command's
notes on ECOs, frozen and equivalence, against the RTL and benches of release 2.1. Five faults
held; the plan was fixed before the patches were written.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A gate on ``lookup_valid`` alone idles the macros at edge 1, but the way compare is
       qualified by ``stage0_lookup``, which is still loaded from ``src_keyed | dst_keyed``. The
       compare then reads undefined macro data, and the hit, ``D_back``, NAT_HITS and sampling
       take it.
     - high
     - The gate is on the core's copy of nat_en before it meets the key terms
       (``nat_allowed`` into ``may_translate``), so the read and the hit are suppressed
       together.
     - The natclear run with the design's assertions on, whose log is also searched for every
       assertion message of the patched RTL (``make eco2-bench``, ``make eco2-bench-1000``,
       sign-off's bench of both bins); sign-off's equivalence of the routed netlist with the
       patched synthesis.
   * - E2
     - ``ID`` at 0x5049_4D02 breaks the case ``encaps`` (its configuration reads ``R 000
       50494d01``, compared literally, also in the test-mode run), the four-state bench and the
       host unit bench, and the case files must stay byte-identical.
     - high
     - Each bench that checks ``ID`` takes the value from its own parameter, set by the bench
       patch; the four-state and host unit benches run from patched copies.
     - Every bench run on the patched sources (``make eco2-bench``, ``make eco2-xprop-src``,
       ``make eco2-unit``) and on release 2.1's, where each fails at its ID read
       (``make eco2-bench-unpatched``, ``make eco2-id-unpatched``); the four-state check on the
       ECO's routed netlist in both bins (``make eco2-scripts``).
   * - E3
     - A core reset at set 100 of a clear ends ``cmd_busy``. Sets 100 to 255 keep stale
       entries, the core's nat_en has no reset, and packets after the digest-table clear are
       translated by them until the host's retry.
     - high
     - A core-domain bit without reset, ``clear_open``, from a spare flop, holds the interlock
       from a clear taken until a clear finishes, through a core reset.
     - The natclear run's core reset in mid-clear (about slot 126), followed by traffic that
       must not be translated, and the mutants "clear_open never set" and "clear_open reset by
       rst", which it catches; the scan check lists the used spare flop apart from the chained
       flops.
   * - E4
     - A case file runs every host command to its end before its traffic, and the model
       performs commands at once, so no case can start a clear under traffic.
     - minor
     - The new run is a bench task beside the contention run (``+test=natclear``, and
       ``+rate=lo`` for reduced rate), which judges each packet by its edge 0 and checks
       NAT_HITS; no model option.
     - The natclear run at both rates, whose clears each place a packet on a bound of the take
       edge, so that an interlock two core edges late fails it (``make eco2-interlock-late``),
       and its failure on release 2.1's sources (NAT_HITS 172 to 421 during the clear at
       1.2 GHz, every packet of the late-cleared entry translated, translation after the cut
       clear; ``make eco2-bench-unpatched``).
   * - E5
     - Mutants that drop the op or table literals of "busy and op 2 and table 0" are equal on
       every reachable state, and dropping busy differs only after a refused clear, which no
       run makes.
     - minor
     - The patch states ``cmd_busy & cmd_op_q[1]`` with its reason, and the natclear run adds a
       refused and two rejected clears, each followed by traffic that must be translated.
     - The interlock's twelve mutants (gate removed, polarity of each term, busy dropped, op
       bit, op bit dropped, the open bit's set and clear, set from a request), each caught by
       the natclear run at both bins' periods (``make eco2-interlock-mutants``); and the
       mutant script's failure when it runs the workload run alone, which leaves seven alive
       (``make eco2-interlock-mutants-bad``).

The reviewer also left two questions that reading could not settle: the slack of the path through
the gate at 1.2 GHz, and whether the touched nets carry M6 or M7 wiring. Both were read from
release 2.1's layout before the ECO was routed. The worst setup path through the OR3 input that
takes the gate is +226.3 ps at SS in ``full`` at 1.2 GHz in release 2.1 and +107.0 ps after the
ECO, and none of the 18 touched nets has wiring above M3 in release 2.1
(``runs/eco2_metal.rst``).

Review of the low-power die
---------------------------

The plan of the low-power die (release 2.3: release 2.2's function with each macro's clock gated
by its enable) was reviewed with the sign-off command's notes on power and the kit's macro views,
against release 2.2's RTL, clock tree stage and records. Three faults held; the plan was fixed
before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The clock tree stage takes every macro's clock pin off before the build and hangs it on a
       branch buffer of the ungated tree after it. With the gate in the wrapper, that step puts
       the macro pin back on the ungated tree, and every macro is clocked at every edge again.
       Dropping the step gives the gated nets trees of their own, which gave SRAM clocks of 273
       to 842 ps in the first tree.
     - high
     - Behind the setting ``macro_clock_gates`` of the release's own settings folder, the step
       takes the gate's clock pin off, hangs the gate on the branch and leaves the macro pin on
       the gate's output; the depth rule is judged at the macro pin. Earlier releases keep
       their final DEFs.
     - The clock tree stage's log (each gate swapped and moved, each branch with its macro
       pin's arrival); our clock check with every macro pin behind its gate; sign-off's
       equivalence of both bins; the power figures of both sign-off runs; the final DEFs of
       releases 1.0 to 2.2 rebuilt from a clean checkout (``runs/power_die.rst``,
       ``runs/release_2_3.rst``).
   * - P2
     - ``pim_clock_gate`` defaults to an RVT ICGx1, and ICG cells are on the don't-use list, so
       repair never resizes it. On the 25 fF macro pin it takes about 200 ps at SS with a
       400 ps slew: the slew check fails, the macro pins move to about 400 ps, past the
       350 ps insertion budget, and the stages that start at an SRAM lose about 160 ps. Our
       clock check judged registers only.
     - high
     - The gate is at drive 4 and swapped to its SLVT twin at the tree stage, and counts in the
       SLVT share. Each macro pin must arrive within 350 ps and no later than the registers'
       mean; our clock check judges both bounds for every macro pin
       (``clock_tree_check.py --judge-macros``).
     - Our clock check on the placed, routed and final layouts in both bins, and its failure on
       a report with one macro pin 1 ps after the registers' mean (``make
       power-check-clock-bad``); sign-off's slew and setup checks; the paths that start at the
       translation macros, read at the tree stage in both bins (``make power-macro-paths``).
   * - P3
     - 23.04 / 19.2 mW of the macros' 50.0 / 41.8 mW is the fixed ``macro_mw`` that the limits
       add to each instance. A saving derived as the macros' power times the idle share reads
       about 29 mW where the real one is about 15 mW at line rate.
     - minor
     - The breakdown lists ``macro_mw`` as fixed and derives the saving from the clock-pin
       energy alone.
     - The specification's breakdown (section "Low-power die (release 2.3)") against the
       measured power of both bins (``make power-breakdown``).

The reviewer also left three questions that reading could not settle. Whether the workload reads
the translation table: it does, with ``ce`` high on 4.2 to 4.7 % of core edges at each
translation macro in release 2.2's workload. Mutants that release 2.2's bench caught only through
unknown read data, and hold at the macro pins at FF once the tree is built, are answered in
``runs/power_die.rst``.

Review of the rectangular die
-----------------------------

The plan of the rectangular die (release 3.0: release 2.3's function on a rectangle of the L's
height, with the match output on the east edge) was reviewed in the same way, against release
2.3's flow, scripts, make files, sign-off configurations and records. Five faults held, and each
fix is in this release.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Release 2.3's ``make signoff`` took 216 min for nine configurations, and two more whole
       runs add about an hour. Dropping the earlier configurations to save that time would leave
       the release without proof that the flow changes keep releases 1.0 to 2.3, and a run cut
       short had to start again from nothing.
     - medium
     - ``make signoff`` keeps all eleven configurations. Each configuration's whole sign-off run
       is a make target keyed on the content of all that it reads (``signoff.mk``), with its
       verdict kept, so that ``make signoff`` run again in the same clone redoes only what
       changed or did not pass. ``make signoff-current`` runs the six configurations of releases
       2.2, 2.3 and 3.0 for work between releases.
     - The resume test (``tests/signoff/test_resume.py``, 14 cases: a pass reused, a run cut
       short, one byte of an input changed, a failed or open verdict run again). The
       fresh-clone ``make signoff`` of release 3.0 at 960df22: eleven SIGNOFF PASS lines in
       326 min 25 s, one whole run at a time (``runs/release_3_0.rst``). No resume was needed in it.
   * - R2
     - The shared scripts read the die as a six-point L. On the rectangle they stop (``die is
       not an L with a northeast notch``, the trial placement's report), and a change that lets
       them take any outline can change what they give on the L layouts.
     - high
     - The rectangle's code paths are chosen by its settings (``outline rectangle``,
       ``digest_plan north_east``, ``match_edge east``, ``pin_list_ports``), and the L's keep
       their behaviour. Every level keeps ``lock``, ``design``, ``bench`` and ``--early`` in CI.
     - The earlier releases' final DEFs and release 2.3's GDS, all MD5-identical to the recorded
       ones in the fresh clone of 960df22 (``runs/release_3_0.rst``); CI's 52 steps with every
       level's ``lock,design,bench`` and ``--early`` (29 min 24 s on an idle machine, over the
       20 minutes aimed at).
   * - R3
     - ``[frozen] keep = ["ports"]`` holds the port list only. A west pin moved by 0.7 um would
       pass it, and the capture block's wiring would no longer land on it.
     - high
     - Both configurations also keep ``pins`` and ``pin_order`` against release 2.3's final DEF,
       with ``except`` naming the match-output ports and the south edge's ports one by one.
     - Sign-off's frozen check in both bins (ports, pins and pin order 0 changes; ``except``
       allows 259 pin and 28 pin-order changes); ``make rect-lef-pins`` (552 ``s_axis_*`` pins
       and shapes equal to release 1.1's LEF) and its failing case ``make rect-lef-pins-bad``;
       ``make rect-check-floorplan-bad``, which fails with ``s_axis_tdata[100]`` moved 0.5 um
       (``FAIL s_axis_* pins exactly as release 1.1's: 551 of 552 in place``).
   * - R4
     - The power goals of 46.0 and 38.5 mW were bounded by no limit of any configuration, so
       SIGNOFF PASS said nothing about them. Release 2.3's release runs judge two goals, cycles
       per packet and die area.
     - medium
     - A ``power_mw`` goal in all four configurations of releases 2.3 and 3.0 (46.0 mW at
       1.2 GHz, 38.5 mW at 1.0 GHz).
     - The goal lines of the sign-off reports (``power_mw 31.72 (at most 46)`` in
       ``acetate_pim_rect``'s run with ``--record``; release 2.3's in release 3.0's
       ``make signoff``: ``power_mw 32.084 (at most 46)`` and ``26.926 (at most 38.5)``).
   * - R5
     - The plan sized the rectangle from release 1.0's content and an estimate of release 2.3's,
       13,820 um2, that scaled the grade's synthesis area by cell count. The estimate leaves out
       the taps and the difference between the synthesis and layout cell areas (314 um2 on the
       L), and a width from it would start at 52.5 %. The 52.0 % that the documents gave for
       every release was release 1.0's figure repeated.
     - minor
     - The width is derived from release 2.3's content, read by our utilization script on its
       own floorplan database (14,000.7 um2), and the start of every release is measured the
       same way. The die goal caps the width, so the start is 52.2 % (the specification, section
       "Rectangular die (release 3.0)").
     - Our utilization script on every release's floorplan database: 52.0 % for releases 1.0
       and 1.1, 52.1 % for 2.0 to 2.2, 51.9 % for 2.3 and 52.2 % for 3.0.

Review of the hand-off revision
-------------------------------

The plan of release 3.1 (release 3.0's die with the forwarded clocks aligned on the routed layout,
the placement repair's ideal-clock miss fixed at its cause and the asynchronous bounds split
between block and top, with the head reduced to the releases in production) was reviewed against
release 3.0's constraints, flow, make files, CI lanes and records. Seven faults held, and one more
was found while the plan was fixed (H8). Each fix is in this release.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Releases 2.1, 2.3 and 3.0 all read the grade's flow constraints in every timed stage. A
       latency or pre-tree exception written there moves release 2.1's and 2.3's placements, and
       with them ECO 2's base and release 2.3's production layout.
     - high
     - The rectangle reads a pre-tree file of its own (``constraints/rect/flow.sdc``) that
       sources the grade's first, and every other change is chosen by the rectangle's settings
       folder or make variables. Equality with release 3.0 is expected up to the pin stage only.
     - Releases 2.1, 2.2 and 2.3 rebuilt at the head to their released final DEF and GDS MD5
       (``runs/rect_hand_off.rst``), and held there by ``make signoff``'s checksum steps; the
       rectangle's pin stage against release 3.0's (H3).
   * - H2
     - Removing releases 1.0, 1.1 and 2.0 from the head breaks what stays: the LEF pin
       comparisons read release 1.1's LEF, release 2.1's pin-list check reads its final DEF,
       release 2.1's netlist is release 2.0's synthesis, and CI called the early and CI runs of
       the removed configurations.
     - high
     - The head still builds, without sign-off, release 1.0's layout and ECO 1 with its views,
       release 2.0's synthesis and release 2.1's layout, and ``make signoff`` compares each with
       its released MD5 before a later step reads it. CI's lanes are rebuilt for the six levels.
     - ``scripts/signoff_all.py --dry-run``, the resume test (16 cases, one of them that the
       signed-off set equals the configurations in ``signoff/``) and CI on an idle machine.
   * - H3
     - ``[frozen]`` needs a start file. Release 3.0's final DEF is no longer built at the head,
       and a pin list committed from it could not be regenerated there.
     - high
     - The start is the rectangle's own pin-stage DEF, and ``make rect-pins-gate`` holds that DEF
       to release 3.0's pin-stage MD5 (d28dace3...) in CI and in ``make signoff`` before the
       rectangle's layout runs. ``keep`` adds ``outline``.
     - Both levels' frozen checks; ``make rect-pins-gate-bad``, which refuses the pin-stage DEF
       with ``s_axis_tdata[100]`` moved by 0.5 um.
   * - H4
     - The asynchronous bounds are ``set_max_delay`` from ``clk_sel``, ``rst_n`` and ``hresetn``
       with no input delay, so sign-off accepts an internal path as long as the whole bound, and
       any share handed to the top would be on top of it.
     - high
     - The top's share is a ``set_input_delay -max`` on each port in the rectangle's own sign-off
       constraints of every mode of both bins (``constraints/rect/signoff``), taking each port's
       tightest destination. The block keeps 150 ps. The views carry the shares, and the
       integration notes give the split.
     - Both levels' sign-off timing; ``make rect-async-bad`` (sign-off's timing fails with a
       900 ps share); ``make rect-views-async-bad`` (views-check fails on views without the
       shares).
   * - H5
     - The plan expected aligning the forwarded clocks to remove the three hold buffers on
       ``m_axis_tready``'s path. No data is constrained to the forwarded clocks, so no hold repair
       sees their latency.
     - minor
     - The buffers' cause was read from the hold reports: the tree stage repaired hold on
       placement estimates, where the capture registers' clock stood 39.5 ps after the port's
       reference at FF against 29.3 ps on the extracted layout, with a 10 ps margin on top. A
       scripted step on the routed database takes off the hold buffers on the worst setup paths
       from the ports where the extracted hold keeps the ECO margin without them.
     - The port paths' hold buffers and setup before and after (``runs/rect_hand_off.rst``).
   * - H6
     - The 20 ps tolerance of the forwarded clocks was judged at SS only, while the ingress has
       a few ps of hold inside the block at FF.
     - minor
     - Each forwarded clock is held within 20 ps of the registers' mean at SS and at FF, in both
       rate modes, by a scripted step on the routed database (``make rect-forwarded-align``).
     - Our forwarded-clock measurement at SS and FF on the routed layout, and the step's run on
       release 3.0's layout (three and two delay cells).
   * - H7
     - The plan's first statement gave the SS figure (67 ps) as the early landing at FF.
     - minor
     - The statement gives both corners.
     - None needed.
   * - H8
     - CI ran coverage and mutants only in ECO 1's step. With that level gone, CI would run no
       mutants and no coverage at all.
     - high
     - ``make power-signoff-ci`` runs coverage and mutants on release 2.3's sources, which the
       rectangle shares, and lists the survivors in its log.
     - CI's steps on an idle machine, with the mutant and coverage lines.

Review of the hclk reset mend
-----------------------------

A write whose data phase ended at one of the two ``hclk`` edges after ``hresetn`` fell was
performed with whatever the manager, already in reset, left on ``hwdata``, and the command or
configuration transfer that it started reached the core before the internal reset (R1). The mend
for release 3.1 holds every request toward the core back until the synchronizer has sampled the
pin at the write's last edge, and ends a transfer that the internal reset catches in its data
phase. It was reviewed against the interface, the specification and the RTL with directed
simulations of cut transfers, close resets, test mode and both clock sources. One more fault held
(R2), and R3 was found with R1.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``hresetn`` falls a quarter ``hclk`` into the data phase of a CMD write, and the manager
       then drives 0x0000_0002 on ``hwdata``. The write completes at the next edge, before the
       internal reset, and the core clears the translation table. A cut SAMPLE_HI write puts 0
       into the core until the transfer after the reset, and 23 of 80 packets in our run were not
       sampled.
     - high
     - The command request rises two ``hclk`` edges after its take, the configuration and
       snapshot requests one edge after theirs, and an internal reset before then withdraws
       them. The registers that the cut write loaded return to their reset values with the
       reset.
     - The bench run ``hresetdata`` in both bins; ``make rect-bench-unpatched`` (the run fails on
       release 2.3's sources).
   * - R2
     - The slave's address phase registers have no reset. Coming up as a recorded write, with the
       reset synchronizer asserted and ``hready`` following ``hreadyout`` (a slave alone on the
       bus), they keep ``hreadyout`` low through the whole power-up reset and perform the write
       with the bus's ``hwdata`` when the internal reset ends. Release 2.3 does the same.
     - medium
     - A recorded transfer that the internal reset holds for a second cycle is ended with OKAY
       and no effect. The first transfer after ``hresetn`` rises is held for one cycle at most.
     - The host unit bench's power-up write runs (``make rect-unit``); ``make
       rect-unit-unpatched`` (they fail on release 2.3's RTL).
   * - R3
     - A counter read that waits for a snapshot when ``hresetn`` falls keeps ``hreadyout`` low
       through the reset, which AMBA forbids, and completes after it.
     - minor
     - A transfer recorded before the internal reset and still in its data phase when the reset
       asserts is ended there with OKAY.
     - The counter-read case of the ``hresetdata`` run.
