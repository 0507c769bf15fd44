.. ===========================================================================
.. release-1.0.1-rc1.rst    make release from a clean checkout of 1449e6d
.. ===========================================================================

=========================================================
Run release-1.0.1-rc1: make release From a Clean Checkout
=========================================================

This run passed sign-off under the release bars, but a trial chip top then
found that no router could reach the edge pins of its abstract (run
chiptrial-1). Commit 1449e6d was therefore not released. Release 1.0.1 is
commit cddd3a0, whose abstract was repaired (runs chiptrial-2 and
release-1.0.1).

Commit 1449e6d was cloned into an empty folder, with build/ linked to an
empty folder under /var/cache, and ``make release`` was run. It synthesized
the RTL, took the layout through the routed-layout ECO to GDS, ran the
four-state reset check, the scan flush, the target checks, the hand-off
views with their check and the equivalence proof of the final netlist, and
then the whole sign-off under its release bars, with every planted fault.
It took 87 minutes on this machine. The record check compared the figures
with ``runs/signoff.csv`` of run record-1 and passed, so the record was not
renewed.

1 Verdicts
==========

.. code-block:: text

   PASS handoff views
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   PASS  equiv        6 of 6 items passed, 335 s
   PASS  mutants      2 of 2 items passed, 4270 s
   PASS  faults       9 of 9 items passed, 221 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ilish_mus: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The nine faults are the six of release 1.0, with ``blocked_m7`` now on the
abstract alone, and three new ones of the hand-off check
(``obstructed_pins``, ``clock_as_signal`` and ``underated_model``, run
handoff-2). Each printed its expected failure.

2 Against Release 1.0
=====================

Release 1.0.1 adds two assertions to the RTL and changes the hand-off views
and checks. Synthesis gave the same netlist byte for byte as a build of
61a0aa8 (release 1.0's design), and the final DEF, netlist and SPEF are the
same byte for byte, so every layout figure is that of release 1.0. The GDS
differs only in its header dates, and KLayout's comparison found the same
geometry. The table below gives the main figures.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - release-1.0 (e13c071)
     - release-1.0.1-rc1 (1449e6d)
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
     - 9 of 9
   * - Hand-off port arcs, allowed optimism
     - 2 ps, clock-to-output derated by the check
     - 0.25 ps, every arc derated in the model
   * - Hand-off port arcs, worst optimism
     - 0.13 ps
     - 0.13 ps
   * - CI on a clean clone
     - 23 min 48 s, 11 of 11, beside the release run
     - 24 min 57 s, 11 of 11, beside the release run

3 Rebuilding Release 1.0
========================

Release 1.0 is rebuilt from its own commit, in a clean checkout or with
build/ emptied, with ``git checkout e13c071`` and ``make release``. Its
views then come out as release 1.0 handed them off, with the clock-to-output
arcs underated and the pins inside the obstruction.

4 Not Checked
=============

DRC ran on 71 of the die's 352 windows, as sign-off samples them. Power, IR
drop and paths through the macros rest on their typical views. No
chip-level router or timer has read the new abstract and models. CI shared
the machine with this run and took longer than the 20-minute aim. Alone on
the machine, CI on a clean clone of 4634162 (this record's commit) passed
11 of 11 in 18 min 16 s.
