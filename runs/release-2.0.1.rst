.. ===========================================================================
.. release-2.0.1.rst    make release of release 2.0.1 from a clean checkout
.. ===========================================================================

======================================================
Run release-2.0.1: make release From a Clean Checkout
======================================================

Commit 01654cb was cloned into an empty folder under /var/cache, whose
build folder began empty, and ``make release`` was run with 8 threads for
the flow and 4 jobs for sign-off, alone on the machine. It synthesized the
RTL at 904.2 ps, laid the block out through routing and the spare stage,
wrote the GDS and the hand-off views, ran the project's own checks
(four-state reset check, scan flush, target checks, hand-off views with
their check, pin check against release 1.3's LEF, sign-off's timing at
983.04 MHz), and then the whole sign-off under its release bars, with
every planted fault, while the proof of the final netlist ran beside it.
It started at 01:21 and ended at 04:16, 2 hours 55 minutes, of which
sign-off took about 2 hours 20 minutes, most of it in the gate-level runs
and the mutants. Release 2.0.1 is commit
01654cb: the RTL, constraints, flow, checks and tool scripts of commit
2143f3f with its documents and run records.

Every built file compared equals that of run record-6 (the GDS differs
in its bytes only):

.. code-block:: text

   0fd37404fc1b68da  synth/ilish_mus.v
   4a2a71602dc93730  lanes3/6_final.def
   d5474f8a7fe2ad2c  lanes3_spare/6_final.def
   991df98ce87446eb  lanes3_spare/6_final.v
   8bf05dfecace0e39  lanes3_spare/6_final.spef
   20ec094d0094c64e  handoff/ilish_mus.lef
   beb809b8e5043509  handoff/ilish_mus_ss.lib
   378dae8d875c1b04  handoff/ilish_mus_tt.lib
   caca0ec880b44dc5  handoff/ilish_mus_ff.lib

The abstract equals release 2.0's. The lane table that the target check
writes differs from the committed one only in the commit it names.

1 Verdicts
==========

The lines below are from the run's log.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 328 s
   PASS  lvs          7 of 7 items passed, 375 s
   PASS  slack        36 of 36 items passed, 1564 s
   PASS  power        4 of 4 items passed, 3077 s
   PASS  bench        16 of 16 items passed, 4072 s
   PASS  drc          3 of 3 items passed, 7390 s
   PASS  gatesim      24 of 24 items passed, 7599 s
   PASS  mutants      2 of 2 items passed, 8070 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       13 of 13 items passed, 364 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ilish_mus: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   equivalence-final:
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

Sign-off passed every check under the release bars: the goals (power at
most 37.3 mW, the throughput and the die area), DRC and LVS, the 13
planted faults and the record of run record-6. The project's proof of the
final netlist against the RTL, with the 841 unused spares out of its copy
after their inertness check, ended EQUIVALENT, and the pin check found the
abstract's 222 signal pins, size and origin equal to release 1.3's.

The lock was not applicable in the run, since the clone had no locked
files beside it. Sign-off's lock check, run afterwards in the same clone
with the locked files beside it (``signoff run ... --only lock``), passed
2 of 2 items, and ``signoff lock`` there printed LOCK PASS: the one locked
file, the limits, is equal.

The table below gives the main figures, which equal those of run
record-6.

.. list-table:: Release 2.0.1 figures
   :header-rows: 1

   * - Figure
     - At 1,105.92 MHz (904.2 ps)
     - At 983.04 MHz (1017.2 ps)
   * - Setup slack at SS
     - +15.9 ps
     - +128.9 ps
   * - Hold slack at FF
     - +9.2 ps
     - +9.2 ps
   * - Power on the workload at TT
     - 35.56 mW (goal 37.3 mW)
     - not run
   * - Static IR drop, VDD
     - 0.45%
     -
   * - Cells as placed, spares included
     - 77,608
     -
   * - SLVT share
     - 10.07%
     -
   * - Lane loops, worst setup slack at SS
     - 40.8 ps
     -
   * - Mutants, all and in control
     - 93.3%, 75.0%
     -
   * - Full decision
     - 33,546 cycles, 16.48 per 0.5 ms slot
     - 14.65 per slot

2 Rebuilding Earlier Releases
=============================

Main builds release 2.0.1. Each earlier release is rebuilt from its own
commit in a clean build folder with ``make release``: release 2.0 from
1711471, release 1.3 from 4576504, release 1.2.1 from 4e9d390, release 1.2
from 47f749f, release 1.1 from 4050e01, release 1.0.1 from cddd3a0 and
release 1.0 from e13c071.

3 Not Checked
=============

DRC was judged on the windows that sign-off samples (71 of 352). The
kit's full deck over the whole die and a trial chip top ran on release
2.0's views (run chiptrial-7), not on release 2.0.1's. No LVS or short
check of a merged chip top ran.
