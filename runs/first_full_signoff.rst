First whole sign-off run
========================

The first whole ``signoff run`` on a routed GDS covered all three modes at every corner, on the
layout of commit 4424476 (MAX_INNER_OFFSET 144, ``make synth layout eco``), with ``--record``.
An earlier attempt on commit 33ac498 stopped at the netlist reader::

    ERROR: Cannot add cell `\scan_enable_leaf_1' because a signal with the same name was already created

The scan stitch stage named each scan-enable buffer and its output net alike. The nets now carry a
``_net`` suffix, which changed no placement or timing figure.

The run then passed 24 checks and failed four, all on the testbench::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       21 of 21 items passed
    PASS  electrical   19 of 19 items passed
    PASS  crossings    15 of 15 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    FAIL  bench        16 of 17 items passed
            fail run/test=switchover: BENCH FAIL 66062.691 ns: switchover: no record for pair 3

The failing run was a version of the switchover run that was being extended at the time, with core
resets during a switch, so bench, coverage, mutants and gatesim read a testbench in the middle of a
change. The nine runs of the committed testbench passed on the same RTL in a separate run of the
function checks. The figures below are the sign-off command's own.

.. list-table::
   :header-rows: 1

   * - Figure
     - full
     - reduced
     - shift
   * - Setup slack at SS (ps)
     - 57.5
     - 313.5
     - 313.5
   * - Setup slack at FF (ps)
     - 278.7
     - 397.8
     - 397.8
   * - Hold slack at SS (ps)
     - 21.8
     - 23.5
     - 23.4
   * - Hold slack at FF (ps)
     - 2.7
     - 2.7
     - 4.3

Other figures: 43,087 placed cells, cell area 7,007 um2, 34,510 cells at synthesis, power 46.4 mW
(41.8 mW of it in the macros, an estimate on their typical-only views), static drop 0.54 % (3.8 mV)
with the supplies fed over the M7 pin shapes, clock slew at the registers 32 ps, port skew 43 ps,
no router or DRC violation (the deck ran on 80 of 400 windows), die bounding box 192.24 by
192.24 um.

The sign-off figure ``clock_skew_ns`` reads 254 ps because it includes the clock mux's own
falling-edge flops, which sit ahead of the join. Our own check of the core registers reads 36.3 ps of
skew and 307.2 ps of insertion from ``clk_hi`` (303.1 ps from ``clk_lo``), within 80 and 350 ps.

Translation chain (review finding R10)
--------------------------------------

The five worst setup paths at SS in ``full``, from the run's own report::

    0.0575  u_core.u_front.u_ingress.pkt_bank[109]      -> u_core.u_front.u_parser.stage1_proto[1]
    0.0650  u_core.u_front.u_normalizer.key_high[192]   -> u_core.u_digest.stage0_din[27]
    0.0655  u_core.u_front.u_ingress.pkt_bank[109]      -> u_core.u_front.u_parser.stage1_err
    0.0672  u_core.u_front.u_normalizer.key_low[83]     -> u_core.u_digest.stage0_din[29]
    0.0690  cfg_core[4]                                 -> u_core.u_translated.mem_ce[1]

The last is the sample compare of edge 4, the stage that R10 moved ahead of the digest-table index
registers. It meets 1 GHz with 69 ps to spare after routing and extraction. No other path of the
seven-cycle chain is among the worst five, so every stage of the chain from the translation address
to the digest-table hit has at least that much slack.
