.. ===========================================================================
.. release-1.3-rc1.rst    make release from a clean checkout of 627ee85
.. ===========================================================================

=========================================================
Run release-1.3-rc1: make release From a Clean Checkout
=========================================================

Commit 627ee85 was cloned into an empty folder beside the locked files,
with build/ linked to an empty folder under /var/cache, and ``make
release`` was run. It rebuilt release 1.1's routed database from the RTL
that ``eco/stop_reason.patch`` and ``eco/min_gain.patch`` give back, ran
the release 1.2 ECO, the spare stage and the metal-only stage, wrote the
GDS and the hand-off views, ran the project's own checks, and then the
whole sign-off under its release bars, with every planted fault, while the
equivalence proof of the final netlist ran beside it. It took 79 minutes.
A first run of commit c2079b8 was stopped after sign-off's equivalence
check found no release 1.3 synthesis: with the proof moved beside the
sign-off command, nothing built it first any more. Commit 627ee85 makes
it a prerequisite.

Every database of the start equals run release-1.2.1, and the final files
equal those of run metal-1:

.. code-block:: text

   0dc90004786ba8a8  lanes3/6_final.def         release-1.2.1, metal-1, release-1.3-rc1
   944f0a60862b1bee  lanes3_eco/6_final.v       release-1.2.1, metal-1, release-1.3-rc1
   a07e81c63e3f86c7  lanes3_spare/6_final.def   release-1.2.1, metal-1, release-1.3-rc1
   6dd4236fe14e5716  lanes3_spare/6_final.v     release-1.2.1, metal-1, release-1.3-rc1
   4cbb36910c1c6d36  lanes3_spare/6_final.odb   release-1.2.1, metal-1, release-1.3-rc1
   4b990b87ae2f5b8c  lanes3_stop/6_final.def    metal-1, release-1.3-rc1
   0872765867b14ea6  lanes3_stop/6_final.v      metal-1, release-1.3-rc1
   14d380ffb0337cce  lanes3_stop/6_final.spef   metal-1, release-1.3-rc1
   a09db2ea46f83914  lanes3_stop/6_final.odb    metal-1, release-1.3-rc1

1 Verdicts
==========

.. code-block:: text

   XCHECK PASS
   SCANFLUSH PASS
   STOP CONES PASS: 4 cones over 10 registers, 1024 cases each, equal to the RTL's rules
   PASS handoff views
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       14 of 14 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 594 s
   PASS  drc          3 of 3 items passed, 3175 s
   PASS  gatesim      24 of 24 items passed, 3693 s
   PASS  mutants      2 of 2 items passed, 4040 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       13 of 13 items passed, 243 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ilish_mus: 31 passed; not applicable: antenna, rebuilt, levels
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; ...
   OPEN equivalence-final: failed, a miss listed in signoff/pending

Sign-off passed under its release bars. The goals are the throughput, the
die area, the power target of 34.8 mW and the stage's bounds of no cell
added, moved, removed or resized. The faults include the two new ones,
live_spare against the proof copy's spare check and swapped_spare_input
against the cone check. The project's own proof of the final netlist
ended INCONCLUSIVE, as in run metal-1, and stands open in
``signoff/pending``, so this run is no release: release 1.2.1 remains the
release.

2 Against Release 1.2.1
=======================

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - release-1.2.1 (4e9d390)
     - release-1.3-rc1 (627ee85)
   * - Power on the workload at TT
     - 33.50 mW
     - 33.50 mW
   * - Setup slack at SS
     - +21.6 ps
     - +21.6 ps
   * - Hold slack at FF
     - +7.6 ps
     - +7.6 ps
   * - Static IR drop, worst rail
     - 0.46%
     - 0.46%
   * - SLVT share
     - 7.36%
     - 7.36%
   * - Cells as placed
     - 76,126, of which 840 spares
     - 76,126, of which 11 spares in use
   * - Cells added, moved, removed, resized (sign-off)
     - 819, 0, 0, 0 against release 1.2
     - 0, 0, 0, 0 against release 1.2.1
   * - Nets rerouted (sign-off)
     - 413
     - 20
   * - Worst lane loop slack
     - 37.4 ps
     - 37.4 ps
   * - Throughput, full decision
     - 33,546 cycles
     - 33,546 cycles
   * - Mutants caught
     - 29 of 30, 15 of 20 in control
     - 29 of 30, 15 of 20 in control

3 Not Checked
=============

DRC is judged on the windows that sign-off samples; the trial top's
merged GDS was checked over the whole die in run chiptrial-6. Power, IR
drop and timing through the macros rest on their typical views, and glitch
power is not counted.
