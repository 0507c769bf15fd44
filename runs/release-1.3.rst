.. ===========================================================================
.. release-1.3.rst    make release of release 1.3 from a clean checkout
.. ===========================================================================

=====================================================
Run release-1.3: make release From a Clean Checkout
=====================================================

Commit 4576504 was cloned into an empty folder beside the locked files,
with build/ linked to an empty folder under /var/cache, and ``make
release`` was run. It rebuilt release 1.1's routed database from the RTL
that ``eco/stop_reason.patch`` and ``eco/min_gain.patch`` give back, ran
the release 1.2 ECO, the spare stage and the metal-only stage, wrote the
GDS and the hand-off views, ran the project's own checks and the proof of
the release 1.3 synthesis against the RTL, and then the whole sign-off
under its release bars, with every planted fault, while the direct proof
of the final netlist ran beside it. It took 83 minutes, beside other runs.
Release 1.3 is commit 4576504.

The final files equal those of runs metal-1 and release-1.3-rc1:

.. code-block:: text

   a07e81c63e3f86c7  lanes3_spare/6_final.def   release-1.2.1, metal-1, release-1.3-rc1, release-1.3
   4b990b87ae2f5b8c  lanes3_stop/6_final.def    metal-1, release-1.3-rc1, release-1.3
   0872765867b14ea6  lanes3_stop/6_final.v      metal-1, release-1.3-rc1, release-1.3
   14d380ffb0337cce  lanes3_stop/6_final.spef   metal-1, release-1.3-rc1, release-1.3
   a09db2ea46f83914  lanes3_stop/6_final.odb    metal-1, release-1.3-rc1, release-1.3
   e0b5a043e8e68cb2  handoff/ilish_mus.lef      release-1.3-rc1, release-1.3

1 Verdicts
==========

The lines below are from the run's log.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...   (release 1.3 synthesis against the RTL)
   PASS  frozen       14 of 14 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 587 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       13 of 13 items passed, 238 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ilish_mus: 31 passed; not applicable: antenna, rebuilt, levels
   equivalence-final:
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; ...
   OPEN equivalence-final: failed, a miss listed in signoff/pending

Sign-off passed every check under the release bars: the lock (the
testbench and its vectors among the locked files), sign-off's frozen check
against release 1.2.1's layout with no cell added, moved, removed or
resized and 20 nets rerouted, the goals, DRC and LVS, and the 13 faults.
The only open item is the project's own row equivalence-final. The final
netlist is carried to the release 1.3 RTL in two steps that both passed in
this run: sign-off's equiv check compared it register by register with
the release 1.3 synthesis (14,638 next states, 77 outputs, 598 macro
inputs), and ``make equivalence-synth`` proved that synthesis EQUIVALENT
to the RTL. The direct proof ended INCONCLUSIVE as in run metal-1, for the
cause that run proof-open-1 lists.

2 Figures
=========

The table below gives the main figures, which equal those of run
release-1.3-rc1.

.. list-table:: Release 1.3 figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, 1017.2 ps
     - +21.6 ps
   * - Hold slack at FF
     - +7.6 ps
   * - Power on the workload at TT
     - 33.50 mW
   * - Static IR drop
     - 0.46%
   * - Cells as placed
     - 76,126
   * - Mutants, all and in control
     - 96.7%, 75.0%
   * - Full decision
     - 33,546 cycles

3 Not Checked
=============

As in run release-1.3-rc1, no LVS or short check of a merged chip top
ran, and DRC was judged on the windows that sign-off samples.
