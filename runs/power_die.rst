Low-power die (release 2.3): SRAM macro clocks gated by their enables
=====================================================================

Release 2.3 is release 2.2's function on a new die of release 2.1's floorplan, with each SRAM
macro clocked through a drive-4 clock gate in its wrapper (``power/power_rtl.patch``,
``power.mk``). All runs below are on this machine from the working tree at the commits named,
with eight router threads for the layout; the figures are the runs' own report lines.

Breakdown before the RTL
------------------------

``make power-breakdown`` (``scripts/power_breakdown.py``) split release 2.2's whole sign-off runs
of both bins by component. The specification (section "Low-power die (release 2.3)") gives the
table and the derivation. The lines that decided the measure:

.. code-block:: text

   power of acetate_pim_eco2 release 2.2, 1.2 GHz bin
   total (sign-off)                    56.53 mW
   macros, fixed macro_mw              23.04 mW
   macros, clock pins                  25.80 mW
   macros, leakage                      1.03 mW
   macros, read-data nets               0.07 mW
   cells on the read-data nets          0.08 mW
   u_core.u_nat.g_way[0].u_sram.u_macro   2.397e+09   0.0466   3.225   6.703e+09

The clock pins are the one component that a measure can cut. The view charges 1.345 pJ at each
clock edge, so the saving follows from the enables' duty in the workload: 0.042 to 0.047 at the
translation macros and 0.080 to 0.086 at the digest-table macros, which gives 1.64 mW left of
25.80 at 1.2 GHz. The cells' own leakage (0.09 mW) is too small for a Vt swap, and no further
measure was taken.

First layout
------------

``make power-layout`` at 434f44b, from an empty ``build/power``: synthesis, the flow of release
2.1 with ``flow/settings/power``, the ECO checks and the GDS in 12 min 13 s. Nothing missed at
the ECO checks, so no round ran (``eco: nothing misses after 0 rounds``). The spare check passed
at every stage (84 clusters, 1,512 cells, reach 14.61 to 14.88 um).

The clock tree stage swapped and moved every gate and judged each branch at its macro pin:

.. code-block:: text

   macro gate u_core.u_nat.g_way\[0\].u_sram.u_clock_gate.g_x4.u_icg: ICGx4_ASAP7_75t_R -> ICGx4_ASAP7_75t_SL
   core registers: 9703, mean late arrival 200.9 ps
   branch clkbuf_macro_2: u_core.u_nat.g_way[0].u_sram.u_macro/clk from clknet_leaf_0_net3379, late arrival 191.0 ps
   branch clkbuf_macro_4: u_core.u_nat.g_way[2].u_sram.u_macro/clk from clknet_1_0__f_net3379, late arrival 157.4 ps

Every macro pin came 0.6 to 43.5 ps before the registers' mean at the tree stage's estimate.

Paths at the clock tree stage
-----------------------------

``make power-macro-paths`` (and with ``MACRO_FLOW=build/spare/flow`` for release 2.1's tree
stage, which release 2.2 keeps) read each macro's clock arrival and the worst paths from its read
data and into its inputs on the tree stage's database, with placement parasitics, in ``full``.

.. list-table:: Translation macros at the tree stage, 1.2 GHz bin (ps)
   :header-rows: 1

   * - Macro
     - Clock at SS, 2.1 / 2.3
     - Setup from read data, SS, 2.1 / 2.3
     - Hold into inputs, FF, 2.1 / 2.3
   * - ``u_nat.g_way[0]``
     - 272.1 / 293.0
     - +194.8 / +169.1
     - +19.5 / +26.4
   * - ``u_nat.g_way[1]``
     - 271.3 / 292.3
     - +185.7 / +159.8
     - +18.2 / +24.9
   * - ``u_nat.g_way[2]``
     - 291.2 / 247.8
     - +164.3 / +163.7
     - +24.9 / +39.2
   * - ``u_nat.g_way[3]``
     - 290.5 / 247.2
     - +168.7 / +149.8
     - +21.1 / +28.9

The worst path that starts at a macro was at the translated-digest table,
``u_translated.g_way[0]`` (+80.8 ps at SS, 126.0 in release 2.1). In the 1.0 GHz bin every
path from read data kept +242.5 ps or more at SS. The gates added no slew or setup miss at the
tree stage.

Final layout, 1.2 GHz bin
-------------------------

``make power-report`` on the final files, and the whole sign-off run of ``acetate_pim_power``
with ``--record`` at 4be2363 (the run failed only at the design file's limit of twelve bench runs,
fixed at 52d50cf by merging two cases runs; nothing in the layout changed). A first whole run
at 434f44b had failed only at the record check, since the configuration had no row yet. The two
runs peaked at 29.9 and 27.4 GB of resident memory summed over the run's processes, so two
whole runs do not fit beside each other in the machine's 47 GB, and ``make signoff`` runs them
one at a time:

.. code-block:: text

   full     clk_hi     9695         30.3   48.6  237.1     316.0   37.9      237..283
   PASS full macro u_core.u_nat.g_way[0].u_sram.u_macro/clk ... (insertion 350, register mean ...)
   setup/full/SS 0.068036 ns, u_core.u_translated.g_way[0].u_sram.u_macro/rd_out[17] to u_core.u_translated.mem_ce[0]$_DFF_P_/D
   hold/full/FF 0.004911 ns, u_core.u_translated.mem_wdata[21]$_DFF_P_/QN to u_core.u_translated.g_way[1].u_sram.u_macro/wd_in[21]
   power of acetate_pim_power release 2.3, 1.2 GHz
   total (sign-off)                    32.08 mW
   macros, clock pins                   1.64 mW
   macro clock gates                    0.02 mW

Every macro pin arrives within the insertion limit and no later than the registers' mean in both
rate modes (237 to 283 ps against a mean of 295.0 ps at SS in ``full``). The hold at the macro pins at FF
once the tree is built, one of the review's open questions, is the die's worst hold: +4.9 ps into
``wd_in[21]`` of a translated-digest macro, against release 2.2's +4.8 ps at an ingress input.

.. list-table:: Release 2.2 against 2.3, 1.2 GHz bin (sign-off unless noted)
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - Total power in the workload
     - 56.53 mW
     - 32.08 mW
   * - Macros (fixed 23.04 mW included)
     - 49.96 mW
     - 25.75 mW
   * - Macro clock pins (our breakdown)
     - 25.80 mW
     - 1.64 mW
   * - Read-data nets and their cells (our breakdown)
     - 0.15 mW
     - 0.04 mW
   * - Clock network, registers, combinational
     - 2.36, 2.76, 1.45 mW
     - 2.28, 2.72, 1.35 mW
   * - Setup SS full, reduced and shift
     - +51.3, +271.7 ps
     - +68.0, +271.8 ps
   * - Hold, worst at FF
     - +4.8 ps (ingress input, shift)
     - +4.9 ps (macro data input, every mode)
   * - Core skew, insertion from clk_hi (our check)
     - 24.6, 299.1 ps
     - 37.9, 316.0 ps
   * - Macro clock pins, full rate at SS (our check)
     - 213 to 277 ps
     - 237 to 283 ps
   * - IR drop
     - 0.90 %
     - 0.66 %
   * - Placed cells
     - 48,487
     - 47,642
   * - SLVT share of functional cells (our check)
     - 4.94 %
     - 3.75 %
   * - Utilization over the L, routed (our check)
     - 59.9 %
     - 59.4 %

The unknown read data of the macro models now costs 0.04 mW: with the gates, an edge without a
read remains only after a write, so the read-data nets toggle 0.15 to 2.4 G times a second per
macro against 5.6 to 6.8 G in release 2.2.

The gates count in the SLVT share, which fell because the new placement needed fewer SLVT repair
cells. Skew and insertion rose by 13 and 17 ps with the new tree and stay below 80 and 350 ps.

Mutants
-------

Sign-off's draw of release 2.3 catches 30 of 30 mutants and 18 of 20 control mutants, with the
same survivors 98 and 99 as release 2.2. Of the 52 mutants drawn for release 2.2, 45 were drawn
again for 2.3 (the draw follows the changed RTL), and each has the same verdict in both. The
other 7, all caught in release 2.2, were not drawn for 2.3 and were not run on it (among them a
write-data bit inverted at a translation macro's pin and the coarse gate's clock inverted). So
no mutant was found that release 2.2's bench caught only through unknown read data, and no bench
change was made for it. The bench's assertions that read data is used only in its valid cycle
stayed on in every run.

Not run or not settled here
---------------------------

- The 1.0 GHz bin's figures come from the release run (``runs/release_2_3.rst``).
- No LVT to RVT swap and no further clock gate was tried, since neither component was above
  about 1 mW where it could be cut, or the gates left 13.9 mW below the goal without it.
- Hold at the macro data inputs (+4.9 ps at FF) rests on the macros' typical-only views, like
  every SRAM path.
