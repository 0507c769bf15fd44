.. ===========================================================================
.. release-1.2.rst    make release from a clean checkout of 47f749f
.. ===========================================================================

===================================================
Run release-1.2: make release From a Clean Checkout
===================================================

Commit 47f749f was cloned into an empty folder, with build/ linked to an
empty folder under /var/cache, and ``make release`` was run. It rebuilt
release 1.1's routed database from the release 1.1 RTL that
``eco/min_gain.patch`` gives back, ran the ECO on it, wrote the GDS and the
hand-off views, ran the project's own checks and the equivalence proof of
the final netlist, and then the whole sign-off under its release bars, with
every planted fault. It took 83 minutes. The record check compared the
figures with ``runs/signoff.csv`` of run record-3 and passed.

The start database equals that of run release-1.1, and the final DEF,
netlist, SPEF and database equal those of run record-3, byte for byte.

.. code-block:: text

   c8165ab3dc256374  lanes3/6_final.odb       release-1.1, record-3, release-1.2
   0dc90004786ba8a8  lanes3/6_final.def       release-1.1, record-3, release-1.2
   ac6224e430d07086  lanes3_eco/6_final.def   record-3, release-1.2
   944f0a60862b1bee  lanes3_eco/6_final.v     record-3, release-1.2
   1ab0fc1a955bb64c  lanes3_eco/6_final.spef  record-3, release-1.2

1 Verdicts
==========

.. code-block:: text

   PASS handoff views
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   PASS  frozen       4 of 4 items passed
   PASS  gatesim      24 of 24 items passed, 3630 s
   PASS  mutants      2 of 2 items passed, 4016 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       11 of 11 items passed, 189 s
   PASS  record       18 of 18 items passed, 0 s
   N/A   lock         there is no ../shared/lock, so nothing was compared
   SIGNOFF PASS ilish_mus: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check had nothing to compare in the clone's folder, which has no
locked files beside it. It passed in the working folder in run record-3,
on the same limits file. The goals are the throughput, the die area, the
power target of 34.8 mW and the ECO's bounds of no cell moved and none
removed.

2 Against Release 1.1
=====================

The table below gives the main figures.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - release-1.1 (4050e01)
     - release-1.2 (47f749f)
   * - Power on the workload at TT
     - 33.19 mW
     - 33.19 mW
   * - Setup slack at SS
     - +21.9 ps
     - +21.9 ps
   * - Hold slack at FF
     - +9.3 ps
     - +8.8 ps
   * - Static IR drop, worst rail
     - 0.45%
     - 0.45%
   * - Cells as placed
     - 75,051
     - 75,265
   * - Cells added, moved, removed, resized
     -
     - 214, 0, 0, 0
   * - Nets rerouted
     -
     - 352
   * - Worst lane loop slack
     - 37.9 ps
     - 37.9 ps

3 Not Checked
=============

DRC is judged on the windows that sign-off samples. Power, IR drop and
timing through the macros rest on their typical views, and glitch power is
not counted. The trial chip top on the release 1.2 views (run chiptrial-4)
was run in the working folder, not in this clone.
