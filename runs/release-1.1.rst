.. ===========================================================================
.. release-1.1.rst    make release from a clean checkout of 4050e01
.. ===========================================================================

===================================================
Run release-1.1: make release From a Clean Checkout
===================================================

Commit 4050e01 was cloned into an empty folder, with build/ linked to an
empty folder under /var/cache, and ``make release`` was run. It synthesized
the RTL, took the layout through the routed-layout ECO to GDS, ran the
four-state reset check, the scan flush, the target checks, the hand-off
views with their check and the equivalence proof of the final netlist, and
then the whole sign-off under its release bars, with every planted fault.
It took 59 minutes. The record check compared the figures with
``runs/signoff.csv`` of run record-2 and passed.

The final DEF, netlist and SPEF equal those of run record-2 byte for byte,
so every figure of that run stands for the release.

1 Verdicts
==========

.. code-block:: text

   PASS handoff views
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   PASS  power        4 of 4 items passed, 1224 s
   PASS  mutants      2 of 2 items passed, 2953 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 176 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ilish_mus: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The eleven faults are the ten of release 1.0.1 and ``band_edge_m7``, the
M7 obstruction drawn to the band edges as in release 1.0.1 (run
chiptrial-3). Each printed its expected failure. The goals are the
throughput, the die area and the release's power target of 34.8 mW.

2 Against Release 1.0.1
=======================

The table below gives the main figures.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - release-1.0.1 (cddd3a0)
     - release-1.1 (4050e01)
   * - Power on the workload at TT
     - 38.75 mW
     - 33.19 mW
   * - Clock tree, registers, logic
     - 6.30, 9.12, 4.71 mW
     - 5.22, 5.31, 4.37 mW
   * - Macros, of which 14.40 mW stated
     - 18.62 mW
     - 18.29 mW
   * - Setup slack at SS
     - +20.1 ps
     - +21.9 ps
   * - Hold slack at FF
     - +9.3 ps
     - +9.3 ps
   * - Static IR drop, worst rail
     - 0.62%
     - 0.45%
   * - Cells as placed
     - 74,557
     - 75,051
   * - Worst lane loop slack
     - 59.2 ps
     - 37.9 ps

3 Not Checked
=============

DRC is judged on the windows that sign-off samples. Power, IR drop and
timing through the macros rest on their typical views, and glitch power is
not counted. The trial chip top was not repeated on this release's views;
run chiptrial-3 used the views of the release 1.0.1 layout with the new
abstract rewrite.
