Baseline of the 1.2 GHz grade: release 1.1's layout under the grade's constraints
=================================================================================

Run: ``make fast-baseline`` on commit f017f10 (working tree), 2026-12-23. It copies release 1.1's
routed layout (ECO 1's ``final.odb``, ``final.def``, ``final.spef`` and ``final.v``, as ``make
eco1`` leaves them) to ``build/fast/baseline``, times it in every mode at SS and FF under the
grade's constraints (``constraints/fast``), each mode and corner in a session of its own with the
flow's extraction, and sorts the failing setup endpoints into classes
(``flow/report_paths.tcl``, ``scripts/path_classes.py``). No new layout was made. The TNS column
below comes from a second ``slack-report`` on the same copy after the report's unit fix
(0a4393b); the first printed the TNS in ps converted a second time.

Worst slack
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Worst setup endpoint
   * - full
     - SS
     - **-62.0**
     - -3,048
     - 35.6
     - ``u_core.u_digest.stage0_din[3]``
   * - full
     - FF
     - 218.7
     - 0
     - 5.7
     - ``u_core.u_match.u_head_gate`` enable
   * - reduced
     - SS
     - 226.3
     - 0
     - 35.6
     - ``hrdata[11]``
   * - reduced
     - FF
     - 329.2
     - 0
     - 6.4
     - clock mux gate enable
   * - shift
     - SS
     - 266.6
     - 0
     - 35.6
     - clock mux gate enable
   * - shift
     - FF
     - 329.2
     - 0
     - 4.7
     - clock mux gate enable

Only full rate at SS fails: 121 endpoints. Reduced rate (1.333 ns) keeps 226 ps, and no hold
path fails in any mode (release 1.1's ingress inputs keep their 4.7 to 6.4 ps at FF, since their
budget is 0 ps at either period).

Classes of the failing endpoints (full, SS)
-------------------------------------------

From ``build/fast/baseline/classes.full.slow.txt``. Depth is the median number of data cells after
the launch register; wire is the share of the data delay spent on the interconnect between pins;
R/L/SL are the Vt shares of the data cells; skew is the capture minus the launch clock network
delay (negative: the capturing register is clocked earlier); sram counts paths that start at a
macro.

.. code-block:: text

   start unit      end unit         count   worst  depth  wire%   R%   L%  SL%    skew  sram
   normalizer      digest              32   -62.0      9    0.8   75   25    0   -43.9     0
   ingress         parser              30   -54.4     16    1.3   20   68   12   -30.5     0
   nat             inner                9   -38.8     23    0.3    0   43   57   -46.9     0
   nat             translated          11   -38.5     23    0.3    0   43   57   -46.9     0
   normalizer      nat                 14   -26.4     13    2.2   20   68   12   -32.8     0
   parser          normalizer           9   -24.8     14    1.1   35   50   15   -63.4     0
   nat             nat                 11   -24.1     10    0.7   48   52    0   -72.4     0
   digest          nat                  1    -9.0      9    0.9   44   56    0   -49.2     0
   macro           inner                2    -6.7     12    0.6   75   25    0   -52.3     2
   parser          parser               1    -2.7     13    2.5   31   69    0   -42.0     0
   nat             icg                  1    -1.4     21    0.3    0   38   62   -67.5     0

A few report lines of each kind (``build/fast/baseline/paths.full.slow.rpt``):

- **Normalizer to digest (Vt mix, RVT registers).** Nine cells, three quarters RVT, almost no
  wire; the RVT scan flop's clock-to-output is 154 ps with a fanout of six::

     282.14  282.14   clock network delay (propagated)
     153.95  436.09 v u_core.u_front.u_normalizer.key_high[261]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      87.70  527.46 v _44591_/Y (XOR2x2_ASAP7_75t_R)
     105.82  855.56 v _44596_/SN (FAx1_ASAP7_75t_L)
     123.76  979.48 ^ _44597_/SN (FAx1_ASAP7_75t_R)
     237.67 1070.97   clock network delay (propagated)     (capture)
     -62.00   slack (VIOLATED)

- **Ingress to parser (logic depth).** 21 cells, already mostly LVT and SLVT: the longest chain
  of the parser's first stage, where only the register and the last RVT cells have room::

      98.96  380.47 v u_core.u_front.u_ingress.pkt_bank[109]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      52.28  533.29 ^ _36919_/Y (AND5x1_ASAP7_75t_L)
      64.44  682.59 v _36975_/Y (OA331x1_ASAP7_75t_L)
      42.84 1006.35 ^ _59965_/Y (AO32x1_ASAP7_75t_R)
     -54.4   slack (VIOLATED)

- **Translation lookup to SRAM address (logic depth, SLVT already).** ``u_nat.back_dback`` to the
  ``mem_addr`` registers of the inner and translated tables: 23 cells, 57% SLVT, 0.3% wire; the
  capture side is clocked 47 ps before the launch.
- **Unit-internal and crossing stages with clock skew.** Every class has a negative mean skew (30
  to 72 ps): the launching registers of the front end and ``u_nat`` sit on late leaves of the tree
  (272 to 304 ps) and the capturing ones on early leaves (225 to 257 ps), within release 1.1's 39
  ps core skew but always against these paths.
- **SRAM start.** Two paths from ``u_inner.g_way[0]`` to ``mem_ce`` (239.8 ps from the macro's
  clock to its output, -6.7 ps).
- **Wire share.** No class spends more than 2.5% of its delay on wire, so none is wire-bound: the
  aligner, which the review named as the first suspect if it were wire-bound, has no failing
  endpoint at all.

Plan of the first run
---------------------

The misses are logic- and register-bound, small (62 ps at worst, 121 endpoints) and spread over
the front end, the digest and the translation lookup, with no wire-bound or macro-placement class.
So the floorplan, macro placement, pin sides and pin order stay as in release 1.0, and the first
run changes only synthesis and cell choice:

- Synthesis at the grade's full-rate constraints (0.8333 ns), so that the mapping and sizing aim at
  the new period.
- LVT registers (``SYNTH_FLOP_VT=L``, so the scan flops are SDFHx*_L): at SS an LVT scan flop's
  clock-to-output is about a fifth shorter, which every failing class spends (98 to 160 ps in the
  report above).
- Repair may use SLVT logic and resize scan flops within LVT (``flow/settings/fast/common.tcl``),
  within the 25% SLVT share.
- The clock tree keeps its structure, build and skew bound; the skew class is left to the tree's
  own bound because the misses it adds are below the LVT gain.

Its result is in ``runs/fast_layout.rst``.
