.. ===========================================================================
.. release-1.2.1.rst    make release from a clean checkout of 4e9d390
.. ===========================================================================

=====================================================
Run release-1.2.1: make release From a Clean Checkout
=====================================================

Commit 4e9d390 was cloned into an empty folder beside the locked files,
with build/ linked to an empty folder under /var/cache, and ``make
release`` was run. It rebuilt release 1.1's routed database from the
release 1.1 RTL that ``eco/min_gain.patch`` gives back, ran the release 1.2
ECO and the spare stage, wrote the GDS and the hand-off views, ran the
project's own checks and the equivalence proof of the final netlist, and
then the whole sign-off under its release bars, with every planted fault.
It took 85 minutes. The lock check compared the clone with the locked
limits, testbench and vectors, and the record check compared the figures
with ``runs/signoff.csv`` of run record-4.

Every database and view of the three stages equals that of the working
folder's runs byte for byte:

.. code-block:: text

   c8165ab3dc256374  lanes3/6_final.odb         release-1.1, release-1.2, record-4, release-1.2.1
   0dc90004786ba8a8  lanes3/6_final.def         release-1.1, release-1.2, record-4, release-1.2.1
   ac6224e430d07086  lanes3_eco/6_final.def     release-1.2, record-4, release-1.2.1
   944f0a60862b1bee  lanes3_eco/6_final.v       release-1.2, record-4, release-1.2.1
   1ab0fc1a955bb64c  lanes3_eco/6_final.spef    release-1.2, record-4, release-1.2.1
   a07e81c63e3f86c7  lanes3_spare/6_final.def   record-4, release-1.2.1
   6dd4236fe14e5716  lanes3_spare/6_final.v     record-4, release-1.2.1
   04917f9644dff80c  lanes3_spare/6_final.spef  record-4, release-1.2.1
   4cbb36910c1c6d36  lanes3_spare/6_final.odb   record-4, release-1.2.1

1 Verdicts
==========

.. code-block:: text

   XCHECK PASS
   SCANFLUSH PASS
   PASS handoff views
   eqcheck_prep: 840 spare cells taken out, 84 scan links closed round spare flops
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  power        4 of 4 items passed, 1350 s
   PASS  drc          3 of 3 items passed, 3352 s
   PASS  gatesim      24 of 24 items passed, 3894 s
   PASS  mutants      2 of 2 items passed, 4241 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       11 of 11 items passed, 188 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ilish_mus: 31 passed; not applicable: antenna, rebuilt, levels

The goals are the throughput, the die area, the power target of 34.8 mW
and the stage's bounds of no cell moved and none removed. Antenna has no
rules in the kit, no view is listed for the rebuilt check, and the block
has no hardened partition for the levels check.

2 Against Release 1.2
=====================

The final files equal those of run record-4, so its figures stand. The
table below gives the main ones.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - release-1.2 (47f749f)
     - release-1.2.1 (4e9d390)
   * - Power on the workload at TT
     - 33.19 mW
     - 33.50 mW, of which the spares 0.28 mW
   * - Setup slack at SS
     - +21.9 ps
     - +21.6 ps
   * - Hold slack at FF
     - +8.8 ps
     - +7.6 ps
   * - Static IR drop, worst rail
     - 0.45%
     - 0.46%
   * - SLVT share
     - 7.44%
     - 7.36%
   * - Cells as placed
     - 75,265
     - 76,126, of which 840 spares
   * - Cells added, moved, removed, resized (sign-off)
     - 214, 0, 0, 0 against release 1.1
     - 819, 0, 0, 0 against release 1.2
   * - Nets rerouted (sign-off)
     - 352
     - 413
   * - Worst lane loop slack
     - 37.9 ps
     - 37.4 ps
   * - Throughput, full decision
     - 33,546 cycles
     - 33,546 cycles

3 Not Checked
=============

DRC is judged on the windows that sign-off samples; the trial top's
merged GDS was checked over the whole die in run chiptrial-5. Power, IR
drop and timing through the macros rest on their typical views, and glitch
power is not counted. The project's own proof reads the final netlist with
the spare cells taken out, after its check that they are inert.
