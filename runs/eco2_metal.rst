Metal-only ECO 2 (release 2.2): translation interlock and ID revision 2
=======================================================================

ECO 2 puts the translation interlock and ``ID`` revision 2 on release 2.1's die, from its spare
cells, in metal and via layers only (``eco2.mk``). Release 2.1's layout was rebuilt first from a
clean build folder with ``make spare-layout`` and came out as recorded (final DEF c14ef24f...,
GDS d900e6cb...). All runs below are on this machine with eight router threads, from the working
tree at the commits named; the figures are the runs' own report lines.

Reading release 2.1 before the ECO
----------------------------------

The patched synthesis (``make eco2-synth``, the grade's settings) names the new register
``u_core.clear_open$_DFFE_PP_``. The changed logic was found on release 2.1's routed netlist by
reading the cones of the registers and ports that the patch changes, and a net was taken only
where random simulation of release 2.1's netlist (4,096 vectors, three seeds, the address bits
biased to 0) showed it to be the function wanted. Equivalence later proved the whole.

- ``nat_en`` in the core is ``cfg_core[1]$_DFF_P_``. Its QN net ``_10016_`` has two loads: the
  scan input of ``cfg_core[110]`` and input B of ``remap5030`` (OR3), the start of
  ``may_translate``. The gate goes on that input alone, so the chain is untouched.
- ``~cmd_finish`` is ``_14717_``, the output of ``_39495_`` (AO331 of busy_n, the three
  ``host_done`` QN nets and issued_n). ``cmd_busy`` and ``cmd_op_q[1]`` give ``_10294_`` and
  ``_09916_``.
- Word 0 of the register file is decoded by ``_35870_`` (``_11253_``). ``hrdata[0]`` and
  ``hrdata[1]`` are driven by output buffers from the NOR2s ``_35895_`` and ``_35918_``. The nets
  between those NOR2s and the buffers run 52 um south to the pins and carry M6 and M7 wiring, so
  the change goes on input B of each NOR2 (``_11277_``, ``_11299_``, M1 to M3 only), not on the
  buffers. The other input of ``_35918_`` is low whenever a read is under way, so bit 1 is forced
  high by taking B low at word 0.

Paths through the changed pins in release 2.1's final layout and SPEF (``make eco2-paths``, worst
path through each pin):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pin, check
     - 2.1 at 1.2 GHz
     - 2.2 at 1.2 GHz
     - 2.1 at 1.0 GHz
     - 2.2 at 1.0 GHz
   * - ``remap5030/B``, setup SS ``full``
     - +226.3 ps
     - +107.0 ps
     - +388.0 ps
     - +268.7 ps
   * - ``remap5030/B``, hold FF
     - +50.4 ps
     - +78.3 ps
     - +50.4 ps
     - +78.3 ps
   * - ``_35895_/B`` (``hrdata[0]``), setup SS ``full``
     - +629.0 ps
     - +602.3 ps
     - +1275.7 ps
     - +1249.0 ps
   * - ``_35918_/B`` (``hrdata[1]``), setup SS ``full``
     - +593.8 ps
     - +565.0 ps
     - +1240.5 ps
     - +1211.7 ps
   * - ``clear_open`` flop D, hold FF
     -
     - +40.1 ps
     -
     - +40.1 ps

Every endpoint behind ``remap5030`` is a register of the translation stage
(``u_nat.mem_ce[1]`` at worst); the path from ``cmd_busy`` through the interlock's OAI21 and OR2 to
it loses 119 ps against the path from ``nat_en``, most of it in the 55 um from cluster c033 to c028
and back to ``remap5030``, and keeps +107.0 ps at 1.2 GHz. The clear_open flop's own setup paths
read +522.5 ps. None of the 18 touched nets has wiring above M3 in release 2.1
(``13_eco2_connect.nets``).

The mapping
-----------

``eco/eco2_logic.txt`` lists the eight cells on release 2.1's netlist; ``scripts/eco2_map.py``
writes ``eco/eco2_map.tcl`` from it and release 2.1's final DEF (``make eco2-map``; ``make
eco2-map-check`` fails when the committed map differs from what the script writes).

.. list-table::
   :header-rows: 1
   :widths: 16 9 24 14 37

   * - Cell
     - Type
     - Spare
     - Distance
     - Inputs, output
   * - interlock
     - OAI21
     - ``spare_c033_oai21_0``
     - 7.05 um
     - ``_10294_``, ``_09916_``, ``eco2_clear_open_n``; ``eco2_interlock``
   * - nat_allowed_n
     - OR2
     - ``spare_c028_or2_0``
     - 15.56 um
     - ``_10016_``, ``eco2_interlock``; ``eco2_nat_allowed_n`` (to ``remap5030/B``)
   * - clear_stop_n
     - OR2
     - ``spare_c033_or2_0``
     - 7.06 um
     - ``_09916_``, ``_14717_``; ``eco2_clear_stop_n``
   * - clear_open_d
     - AND2
     - ``spare_c033_and2_0``
     - 9.76 um
     - ``eco2_interlock``, ``eco2_clear_stop_n``; ``eco2_clear_open_d``
   * - clear_open
     - SDFH
     - ``spare_c033_flop_1``
     - 1.51 um
     - D ``eco2_clear_open_d``, QN ``eco2_clear_open_n``; clock on core leaf
       ``clknet_leaf_*_net3508``, SE and SI left on the tie net
   * - id_bit0
     - OR2
     - ``spare_c032_or2_0``
     - 4.63 um
     - ``_11277_``, ``_11253_``; ``eco2_id_bit0`` (to ``_35895_/B``)
   * - word0_n
     - INV
     - ``spare_c032_inv_0``
     - 1.40 um
     - ``_11253_``; ``eco2_word0_n``
   * - id_bit1
     - AND2
     - ``spare_c032_and2_0``
     - 7.17 um
     - ``_11299_``, ``eco2_word0_n``; ``eco2_id_bit1`` (to ``_35918_/B``)

The distance is from the spare's centre to the mean of its nets' existing cells and the ECO cells
mapped before it. Cells with the most existing neighbours are mapped first, so ``id_bit0`` took
c032's OR2 and ``nat_allowed_n`` the next nearest, in c028. The flop is one of the 164 spare flops
on the core's tree (the map requires the clock root of ``cmd_busy``, ``net3508``). The registers
keep their names; equivalence needed no renamed spare.

Runs that decided something
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Run
     - Report line
     - Cause and fix
   * - Connect, c9f9096
     - ``eco2: 18 nets touched``
     - The map's pins go to their nets in 2.6 s. The DEF that the stage writes differs from
       release 2.1's in the connection lines of those 18 nets and the eight new nets alone.
   * - Route, c9f9096
     - ``eco2: 48482 nets held as special wiring (942041 shapes), 18 nets to route``,
       ``routing markers: 0``
     - The touched nets' wires were removed and every other net's wires turned into fixed
       special wiring shape for shape; global and detailed routing on M2 to M5 then took 12 s
       (160 um of wire, 250 vias). The splice kept 49,080 net statements as they were.
   * - Sign-off ``--only frozen,equiv``, c9f9096
     - ``PASS equiv 6 of 6``, ``PASS frozen 9 of 9``: ports, base_layers, pins, pin_order,
       outline and layer/M6, M7, V5, V6 all 0 changes; ``nets_rerouted`` 18, cells added,
       removed, resized, moved 0
     - The masks of M6, M7, V5 and V6 held on the first attempt, so no second one was needed.
   * - Our scripts, first run
     - ``XPROP cannot open .../tree/tests/cases/encaps.beats``, 3,384 unknowns
     - The four-state bench of the patched copy runs from a tree of its own and was given no
       beats file, so no traffic reached the block. The target now passes the encaps beats as
       the RTL run does; the check then passed with 0 unknowns.
   * - Our scripts, second run
     - the ECO stages ran again although no input had changed
     - The stage stamps held the flow variables of the make that reached them, and the final
       report reaches the final database from a make with release 2.1's variables. ECO 2's
       stamps now hold their files' sums alone. The rebuilt final DEF and GDS were identical
       (13c4e223..., 40f02f56...).
   * - Bench runs, 9c157cf
     - ``bench: ... did not pass (exit 1)`` on a clear moved to the packet phase
     - The simulator's exit code was ignored, so a failed assertion of the design passed a run
       whose last line read ``BENCH PASS`` (930 firings of the design's assertions, found while the
       natclear run was written). A run now passes only on both. Every run of ECO 1's and ECO
       2's benches passes with it.

Sign-off
--------

``signoff run signoff/acetate_pim_eco2.toml --only timing,layout,decks,rtl,structure,crossings``
at 138262f passed all 19 checks that it ran (setup +51.3 ps, hold +4.8 ps at 1.2 GHz; DRC on 80
of 400 windows, LVS, routing, IR, power); the whole runs of both bins are in
``runs/release_2_2.rst``.

Against release 2.1
-------------------

Flow timing from our slack report on each final layout and its extracted parasitics (``make
spare-slack``, ``make eco2-slack``; worst slack in ps, every mode at both corners):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode, corner, check
     - 2.1 at 1.2 GHz
     - 2.2 at 1.2 GHz
     - 2.1 at 1.0 GHz
     - 2.2 at 1.0 GHz
   * - full, SS, setup
     - +48.23
     - +48.23
     - +151.61
     - +152.12
   * - full, FF, setup
     - +227.60
     - +227.60
     - +305.95
     - +305.95
   * - reduced and shift, SS, setup
     - +269.58
     - +269.58
     - +347.93
     - +347.93
   * - reduced and shift, FF, setup
     - +331.11
     - +331.11
     - +409.46
     - +409.46
   * - every mode, SS, hold
     - +20.69
     - +20.69
     - +20.69
     - +20.69
   * - full, FF, hold
     - +6.34
     - +6.34
     - +6.34
     - +6.34
   * - reduced, FF, hold
     - +6.72
     - +6.72
     - +6.72
     - +6.72
   * - shift, FF, hold
     - +5.20
     - +5.20
     - +5.20
     - +5.20

The worst endpoints are release 2.1's in every row: the ECO's paths are not the worst anywhere.
The 1.0 GHz ``full`` setup moves by +0.5 ps on the same endpoint (``u_match.count[3]``); we did
not trace that path to the cause.

.. list-table:: Layout against release 2.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Cells added, removed, resized, moved (sign-off ``frozen``)
     -
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off ``frozen``)
     -
     - 18 (8 new, 7 with a pin more or less, 3 tie nets)
   * - Layers changed (``make eco2-layers``)
     -
     - M2 18 nets, M3 16, M4 10, M5 4; V1 18, V2 16, V3 10, V4 4. M1, M6, M7, V5, V6 and above
       unchanged
   * - Spares used
     - 0 of 1,512
     - 8: 3 OR2, 2 AND2, 1 OAI21, 1 INV, 1 SDFH
   * - Reach of the spares left (``make eco2-scripts``)
     - 14.61 to 14.88 um
     - AND2 29.40 um, OR2 29.35 um, OAI21 22.82 um (all at the ECO's clusters c032 and c033);
       INV 14.74 um, SDFH 14.69 um, the other nine types as before
   * - Skew, insertion full / reduced
     - 24.6 ps, 299.1 / 295.3 ps
     - 24.6 ps, 299.1 / 295.3 ps (both bins)
   * - SLVT share, utilization routed
     - 4.94 % (4.78 % with spares), 59.9 %
     - 4.94 % (4.78 % with spares), 59.9 %
   * - Scan shift
     - 16 chains, 10,336 flops, 168 spare flops outside
     - the same 16 chains; ``used spare flop spare_c033_flop_1: outside the chains, listed
       apart from the 10336 chained flops``; SCAN PASS in both bins
   * - Four-state check after reset (ID and command state read)
     - pass
     - pass with 0 unknowns, in both bins, on the routed netlist with the patched bench
   * - natclear run on the routed netlist
     -
     - ``BENCH PASS`` at 0.8333 ns and 1.0 ns (1,016 pairs; 0 of 123 matched while the clear had
       not reached the entry's set, 0 of 66 after the core reset in mid-clear)

Not checked: the interlock in test mode and on ``clk_lo`` (the natclear run is at full rate), and
an interlock late by a few edges (the run's window starts at the CMD write, and one that starts
8 core cycles earlier also passes). The ``clear_open`` flop is outside the scan chains, so scan
neither controls nor observes it, and the reach of AND2, OR2 and OAI21 around clusters c032 and
c033 is now over the base's 15 um.
