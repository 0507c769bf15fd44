.. ===========================================================================
.. release-1.0.rst    make release from a clean checkout of e13c071
.. ===========================================================================

===================================================
Run release-1.0: make release From a Clean Checkout
===================================================

Commit e13c071 was cloned into an empty folder, with build/ linked to an
empty folder under /var/cache, and ``make release`` was run with an empty
environment apart from PATH and HOME. It synthesized the RTL, took the
layout through the routed-layout ECO to GDS, ran the four-state reset
check, the scan flush, the target checks and the hand-off views with their
check, and then the whole sign-off under its release bars, with every
planted fault. A first attempt with ``--record`` added stopped at once,
because sign-off compares a release with the record and will not write it
in the same run. The release therefore compared its figures with the
record of run clean-3, and run record-1 renewed ``runs/signoff.csv`` on the
same checkout and build with ``--record``.

1 Verdicts
==========

.. code-block:: text

   release-1.0  PASS  faults       6 of 6 items passed, 650 s
                PASS  record       18 of 18 items passed, 0 s
                SIGNOFF PASS ilish_mus: 30 passed; not applicable: frozen, antenna, rebuilt, levels
                real 92m1s
   record-1     PASS  faults       5 of 5 items passed, 290 s
                SIGNOFF PASS ilish_mus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

2 Figures Against clean-3
=========================

The layout changed from clean-3 by the electrical repair of the held
scan-enable tree after the clock tree and after routing (run closure-1).
The outline is the same, now stated in the floorplan script.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - clean-3 (dcdca5a)
     - release-1.0 (e13c071)
   * - Setup slack at SS
     - +22.2 ps
     - +20.1 ps
   * - Hold slack at FF
     - +9.1 ps
     - +9.3 ps
   * - Placed standard cells
     - 74,688
     - 74,557
   * - SLVT share
     - 7.55%
     - 7.71%
   * - Lane loop slack, worst
     - 34.9 ps
     - 59.2 ps
   * - Power on the workload, TT
     - 38.7 mW
     - 38.7 mW
   * - Static IR drop, worst rail
     - 0.63%
     - 0.62%
   * - Die area
     - 32,819 µm²
     - 32,819 µm²
   * - Mutants, all and control
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20
   * - CI on a clean clone
     - 16 min, 11 of 11
     - 23 min 48 s, 11 of 11, beside this run

3 Not Checked
=============

DRC ran on 71 of the die's 352 windows, as sign-off samples them. Power, IR
drop and paths through the macros rest on their typical views. The closure
record of worst paths by class (closure-1) was made on the clean-3 layout
and not repeated on this one. The CI run shared the machine with this run
and took longer than the 20-minute aim.
