Resized outline at 52% starting utilization
===========================================

The specification's limits bound the die's bounding box at 36,550 um2, and the floorplan must start
at 52% over the L with cells, taps and macros counted. The previous outline (192.24 um square with
a 95.04 um notch) started at 51.3% without taps and 51.8% with them, in a 36,956 um2 box.

Outline
-------

The floorplan holds 14,033 um2: 5,463 um2 of cells from synthesis at ``MAX_INNER_OFFSET`` 144,
143 um2 of taps and end cells, and 8,427 um2 of macros. At 52% that needs an L of 26,987 um2. A
square core with a quarter notch would need a die of 191.9 um on a side (36,810 um2), above the
limit, so the notch is made a little smaller than a quarter:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core box
     - 3,500 sites x 698 rows, 189.0 x 188.46 um
   * - Notch
     - 1,722 sites x 344 rows, 92.99 x 92.88 um (24% of the box)
   * - Die polygon (um)
     - (0, 0) (0, 190.62) (98.172, 190.62) (98.172, 97.74) (191.16, 97.74) (191.16, 0)
   * - Die bounding box
     - 191.16 x 190.62 um, 36,439 um2
   * - Core L
     - 26,982 um2, 52.0% at the floorplan (``scripts/utilization.py`` on ``4_pins.def``)
   * - West arm, south arm
     - 96.0 um and 95.6 um wide

The four translation macros and their two 13.5 um channels take 93.9 um of the 96.0 um west arm,
and the digest stack 92.96 um of the 95.6 um south arm. The ingress pins stay on 2.0 to 95.4 um of
the west edge, below the arm's top at 97.74 um. The M7 straps keep their 10.8 um pitch and 2.0 um
offset and end on the new edges. ``make check-floorplan`` checks the macro pairs, channels, halos,
pin sides and layers, pin order and the chains by query on the stitched DEF.

Runs
----

- **First layout** (commit 6f72aef without its pin change). The floorplan check failed: the
  notch's vertical edge now ends 7 um below the translation macros, and the 16 high data bits of
  ``m_axis_tdata`` placed there came 3.1 um from ``u_core.u_nat.g_way[3]``, against the 5 um
  clearance. Every data bit now runs along the notch's south edge (``notch_south_bits`` 128), so
  the vertical edge carries only the four control pins. The check then passed.
- **Second layout, ECO guard 3 ps.** Whole sign-off run: SIGNOFF PASS, setup +111.0 ps at SS in
  ``full``, hold +1.3 ps at FF in ``shift``. Our extraction read those ingress inputs at the ECO's
  3 ps guard. Sign-off's extraction reads them up to 1.8 ps slower, so a guard of 3 ps left too
  little.
- **Third layout, ECO guard 5 ps** (commit ab1e1dd). The ECO now takes every endpoint under 5 ps
  and buffers it to 8 ps (two rounds). Whole ``signoff run --record`` with the testbench of
  d4c4b19::

      PASS  slack        54 of 54 items passed
      PASS  drc          3 of 3 items passed
      PASS  ir           2 of 2 items passed
      PASS  goals        2 of 2 items passed
      SIGNOFF PASS acetate_pim: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS in ``full`` improved from +57.5 to +111.0 ps. On the old layout the worst path ran from
the ingress packet registers into the parser (``pkt_bank[109]`` to ``stage1_proto[1]``). On the new
one it runs from the normalizer into the digest (``key_high[261]`` to ``stage0_din[3]``), and the
parser's registers sit on a branch of the tree that arrives 20 to 40 ps after most others, which
gives the paths into them that much more time. We did not trace why the placement moved. The
setup figures did not move between the second and third layouts, because the ECO only adds hold
buffers in front of ingress registers.

Before and after
----------------

Sign-off figures, except the utilization, skew, insertion and SLVT share, which come from our own
scripts on the same layout (``make final-report``). The old layout is the one of
``runs/signoff_pass.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old outline (baa561a)
     - 52% outline (ab1e1dd)
   * - Die bounding box (um2)
     - 36,956
     - 36,439
   * - Utilization over the L, floorplan with taps / routed (%)
     - 51.8 / 57.5
     - 52.0 / 57.9
   * - Setup WNS at SS, full / reduced / shift (ps)
     - +57.5 / +313.5 / +313.5
     - +111.0 / +347.1 / +347.1
   * - Setup TNS at SS, every mode (ns)
     - 0
     - 0
   * - Hold at FF, full / reduced / shift (ps)
     - +2.7 / +2.7 / +4.3
     - +4.6 / +5.3 / +3.9
   * - Hold at SS, full / reduced / shift (ps)
     - +21.8 / +23.5 / +23.4
     - +35.7 / +35.7 / +35.7
   * - Global-route overflow
     - 0
     - 0
   * - Wire length (um)
     - 400,106
     - 403,703
   * - Placed cells
     - 43,087
     - 44,007
   * - Power, workload at TT (mW)
     - 46.4
     - 46.3
   * - Static drop per rail, fed at the M7 pins (%)
     - 0.54
     - 0.62
   * - Core skew, full and reduced (ps)
     - 36.3
     - 39.3
   * - Insertion, clk_hi / clk_lo (ps)
     - 307.2 / 303.1
     - 304.3 / 303.0
   * - SLVT share (%)
     - 1.26
     - 1.22
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean

Our own scripts on the third layout also passed: scan shift through all sixteen chains of the
routed netlist (403 to 681 flops) with the functional clocks toggling and parked, and the
four-state check on the routed netlist (``make scripts-signoff``).

Hold at FF
----------

``make hold-report`` lists the ten worst hold endpoints of each mode at each corner, one session
each, with the flow's extraction. At FF all thirty are ingress inputs, from ``s_axis_tdata`` pins
to the ingress beat and hold registers (``beat0_data``, ``beat1_data``, ``hold_data``), at 5.7 to
6.4 ps in ``full``, 6.4 to 7.1 ps in ``reduced`` and 5.0 to 5.7 ps in ``shift``::

    full fast
    5.66 clk_hi clk_hi s_axis_tdata[424] u_core.u_front.u_ingress.beat1_data[936]$_DFF_P_/D 190.3
    5.68 clk_hi clk_hi s_axis_tdata[145] u_core.u_front.u_ingress.beat1_data[657]$_DFF_P_/D 191.2
    5.76 clk_hi clk_hi s_axis_tdata[159] u_core.u_front.u_ingress.beat0_data[159]$_DFF_P_/D 193.6

None of them is an SRAM pin, a leg of the clock mux or a scan path. The input budget's hold side is
0 ps from the mean clock arrival, so these paths hold only their own input buffer and wire against
the capture register's lateness over the mean. They are sound: the capture block launches from
``s_axis_aclk`` with a clock-to-output delay of its own, which these checks do not count. On the
second layout the same kind of path was ten of ten as well, at 3.2 to 4.0 ps with our extraction.

Further down, the closest register-to-register paths at FF in ``full`` (second layout, 3,000
endpoints read) were SRAM write data of ``u_core.u_nat`` at 5.8 ps and one scan path at 8.0 ps.
The tree's hold margin (10 ps) and the global-route repair's (5 ps) hold every internal path above
5 ps, which leaves the 4 to 6 ps that flat timing at a top level is known to lose against a block
timed alone. The margin that was short was the ECO's guard, which is now 5 ps.

Not checked
-----------

- SRAM paths, macro power and drop remain estimates, on typical-only macro views.
- The drop is fed at the block's M7 pins, not from a bump map.
- DRC ran on 80 of the die's 400 windows, the ones that sign-off draws, as in earlier runs.
- Hold of internal paths on the third layout was read only among the ten worst of each mode, which
  are all ingress inputs. The 3,000-endpoint read is from the second layout.
