.. ===========================================================================
.. release-2.0.rst    make release of release 2.0 from a clean checkout
.. ===========================================================================

====================================================
Run release-2.0: make release From a Clean Checkout
====================================================

Commit 1711471 was cloned into an empty folder beside the locked files,
with build/ linked to an empty folder under /var/cache, and ``make
release`` was run. It synthesized the RTL at 904.2 ps, laid the block out
through routing and the spare stage, wrote the GDS and the hand-off views,
ran the project's own checks (four-state reset check, scan flush, target
checks, pin check against release 1.3's LEF, sign-off's timing at
983.04 MHz), and then the whole sign-off under its release bars, with
every planted fault, while the proof of the final netlist ran beside it.
It took 84 minutes, beside a CI run. Release 2.0 is commit 1711471.

Every built file equals those of runs grade-1 and record-5:

.. code-block:: text

   c9892628a16dd904  synth/ilish_mus.v
   a77f48d39821aabf  lanes3/6_final.def
   fe57059e0b81b835  lanes3_spare/6_final.def
   a84bf93ba30c3bbd  lanes3_spare/6_final.v
   a30fa3749aa159f6  lanes3_spare/6_final.spef
   20ec094d0094c64e  handoff/ilish_mus.lef

1 Verdicts
==========

The lines below are from the run's log.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 487 s
   PASS  slack        36 of 36 items passed, 614 s
   PASS  drc          3 of 3 items passed, 3002 s
   PASS  gatesim      24 of 24 items passed, 3646 s
   PASS  mutants      2 of 2 items passed, 4022 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       13 of 13 items passed, 176 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ilish_mus: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   equivalence-final:
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

Sign-off passed every check under the release bars with nothing open:
the lock (the testbench and its vectors among the locked files), the goals
(power at most 37.3 mW, the throughput and the die area), DRC and LVS, the
13 planted faults and the record of run record-5. The project's proof of
the final netlist against the RTL, with the 838 unused spares out of its
copy after their inertness check, ended EQUIVALENT, and the pin check
found the abstract's 222 signal pins, size and origin equal to release
1.3's. The table below gives the main figures, which equal those of run
record-5.

.. list-table:: Release 2.0 figures
   :header-rows: 1

   * - Figure
     - At 1,105.92 MHz (904.2 ps)
     - At 983.04 MHz (1017.2 ps)
   * - Setup slack at SS
     - +28.5 ps
     - +141.5 ps
   * - Hold slack at FF
     - +9.2 ps
     - +9.2 ps
   * - Power on the workload at TT
     - 35.33 mW (goal 37.3 mW)
     - not run
   * - Static IR drop, VDD
     - 0.52%
     -
   * - Cells as placed, spares included
     - 77,821
     -
   * - SLVT share
     - 9.4%
     -
   * - Lane loops, worst setup slack at SS
     - 62.3 ps
     -
   * - Mutants, all and in control
     - 96.7%, 75.0%
     -
   * - Full decision
     - 33,546 cycles, 16.48 per 0.5 ms slot
     - 14.65 per slot

2 Rebuilding Earlier Releases
=============================

Main builds release 2.0. Each earlier release is rebuilt from its own
commit in a clean build folder with ``make release``: release 1.3 from
4576504, release 1.2.1 from 4e9d390, release 1.2 from 47f749f, release 1.1
from 4050e01, release 1.0.1 from cddd3a0 and release 1.0 from e13c071.

3 Not Checked
=============

DRC was judged on the windows that sign-off samples; the kit's full deck
over the whole die ran on the trial chip top (run chiptrial-7). No LVS or
short check of a merged chip top ran.
