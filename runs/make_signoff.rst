make signoff from a clean checkout
==================================

``make signoff`` ran in a fresh clone of commit abf2b78 with an empty build folder: synthesis, the
layout flow to GDS, the hold ECO, the final report, the whole sign-off run, then our own scripts. It took 20 min 54 s on this machine.

- The netlist and the routed DEF came out byte for byte equal to those of the working tree
  (``build/synth/acetate_pim.v`` and ``build/flow/final.def`` have the same checksums), so the flow
  repeats exactly from committed files.
- Our own scripts passed: skew 36.3 ps and insertion 307.2 / 303.1 ps, SLVT share 1.26 %, the scan
  shift through all sixteen chains of the routed netlist, and the four-state check of the routed
  netlist.
- The sign-off run passed every item of every check, including the eleven runs of the testbench on
  the RTL and on both netlists, coverage and mutants. Its verdict was still FAIL, because the clone
  carried the pending list of the placed design, whose rows no longer cover a failure::

      fail pending/*: nothing fails under the pending row acetate_pim:slack: remove the row

The rows are now removed, and the next whole run on the same layout stands in the record of the
sign-off verdict below.

Second clean-checkout run
-------------------------

``make signoff`` ran again in a fresh clone of commit 7d83cfd, with an empty build folder, in
21 min 11 s. The layout came out byte for byte equal again, our scripts passed (scan shift through
all sixteen chains, four-state check of the routed netlist, skew, insertion and SLVT share), and the
sign-off run ended::

    SIGNOFF PASS acetate_pim: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable there only because the clone has no copy of the locked limits beside it;
the run in the working tree compared them and passed.
