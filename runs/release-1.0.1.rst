.. ===========================================================================
.. release-1.0.1.rst    make release from a clean checkout of cddd3a0
.. ===========================================================================

=====================================================
Run release-1.0.1: make release From a Clean Checkout
=====================================================

Commit cddd3a0 was cloned into an empty folder, with build/ linked to an
empty folder under /var/cache, and ``make release`` was run. It synthesized
the RTL, took the layout through the routed-layout ECO to GDS, ran the
four-state reset check, the scan flush, the target checks, the hand-off
views with their check and the equivalence proof of the final netlist, and
then the whole sign-off under its release bars, with every planted fault.
It took 62 minutes with the machine to itself. The record check compared
the figures with ``runs/signoff.csv`` of run record-1 and passed, so the
record was not renewed.

The commit differs from that of run release-1.0.1-rc1 (1449e6d) by the
repaired abstract, whose M4 and M5 obstructions carry the pins' design rule
width, the hand-off check that reads it, one more planted fault and the
trial chip top (runs chiptrial-1 and chiptrial-2).

1 Verdicts
==========

.. code-block:: text

   ABSTRACT M4 obstruction design rule width 0.024 um: 218 shapes within 0.072 um of the die's edge, none wider
   ABSTRACT M5 obstruction design rule width 0.024 um: 42 shapes within 0.072 um of the die's edge, none wider
   PASS handoff views
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   PASS  equiv        6 of 6 items passed, 407 s
   PASS  mutants      2 of 2 items passed, 3049 s
   PASS  faults       10 of 10 items passed, 187 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ilish_mus: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ten faults are the six of release 1.0, with ``blocked_m7`` now on the
abstract alone, and four of the hand-off check: ``obstructed_pins``,
``clock_as_signal``, ``underated_model`` (run handoff-2) and
``wide_obstruction`` (run chiptrial-2). Each printed its expected failure.

2 Against Release 1.0
=====================

The final DEF, netlist and SPEF equal those of run release-1.0.1-rc1 byte
for byte, and those equal a rebuild of commit 61a0aa8, release 1.0's
design, so every layout figure is that of release 1.0. The table below
gives the main figures.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - release-1.0 (e13c071)
     - release-1.0.1 (cddd3a0)
   * - Setup slack at SS
     - +20.1 ps
     - +20.1 ps
   * - Hold slack at FF
     - +9.3 ps
     - +9.3 ps
   * - Placed standard cells
     - 74,557
     - 74,557
   * - SLVT share
     - 7.71%
     - 7.71%
   * - Lane loop slack, worst
     - 59.2 ps
     - 59.2 ps
   * - Power on the workload, TT
     - 38.7 mW
     - 38.7 mW
   * - Static IR drop, worst rail
     - 0.62%
     - 0.62%
   * - Die area
     - 32,819 µm²
     - 32,819 µm²
   * - Mutants, all and control
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20
   * - Faults caught
     - 6 of 6
     - 10 of 10
   * - Hand-off port arcs, allowed optimism
     - 2 ps, clock-to-output derated by the check
     - 0.25 ps, every arc derated in the model
   * - Edge pins reached by a trial chip top
     - not tried
     - 222 of 222, no violation

3 Rebuilding Release 1.0
========================

Release 1.0 is rebuilt from its own commit, in a clean checkout or with
build/ emptied, with ``git checkout e13c071`` and ``make release``. Its
views then come out as release 1.0 handed them off, with the clock-to-output
arcs underated and the pins inside the obstruction.

4 Not Checked
=============

DRC ran on 71 of the die's 352 windows, as sign-off samples them. Power, IR
drop and paths through the macros rest on their typical views. The trial
chip top was routed and timed, but its GDS was not merged or checked
against the kit's rules.
