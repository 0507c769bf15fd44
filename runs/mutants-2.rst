.. ===========================================================================
.. mutants-2.rst    Mutant survivors after the exact cycle check
.. ===========================================================================

==========================================
Run mutants-2: Survivors and Cycle Check
==========================================

After the lane change of commit a287ed2, sign-off's mutant check drew the
same seven survivors as in mutants-1 (run clean-2, commit de44cca): 29 of 30
caught over all modules and 14 of 20 in control logic. Each survivor was
built into a copy of the RTL and traced against the unchanged design, port
by port and cycle by cycle, over the 11 bench runs and over a sweep with a
core reset at every clock offset of a decision (1,535 decisions).

1 Caught
========

Inverting rate_v_bank (select_ctrl) removes the interlock that holds the
next group's v computation until the rate unit has read every lane's v
buffer. The results stay correct, because the lane pipeline's latency
hides the race, but the workload shortens from 33,546 to 33,033 cycles at
three lanes. The workload run now requires every full decision to take
exactly the figure of the specification's cycle table for its lane count,
and LAST_CYCLES to read the same. On the mutated copy it fails:

.. code-block:: text

   BENCH FAIL workload decisions took 33033 to 33033 cycles at 3 lanes, the specification gives 33546
   BENCH FAIL LAST_CYCLES reads 33033 after the workload at 3 lanes, the specification gives 33546

The unchanged design passes every run at three, four and five lanes.

2 Still Surviving
=================

The six mutants below were seen to change internal signals but no port in
any run, and the table gives the reason read from the RTL. None was proved
equivalent, so they stay listed as weaknesses of the bench.

.. list-table:: Survivors
   :header-rows: 1

   * - Mutant
     - Why no port changes
     - Internal difference seen
   * - Read enable of inverse bank 0 stuck at 1 (all modules)
     - It changes bank 0's output register only after a write to bank 0,
       which happens only while bank 0 is idle, and every reader uses that
       register right after its own read.
     - 8,246 cycles (stalls run)
   * - na_valid_q not cleared by reset or clear (rate unit)
     - It needs a table write at the first reset edge or at clear, and the
       commit unit is idle at clear, while everything that reads
       na_valid_q is reset with it.
     - 10 cycles, reset sweep only
   * - commit_clear never pulses (sequencer)
     - Only the inverse bank parity and stale exponents carry into the next
       decision. The banks are used symmetrically, and the exponents are
       read only after the first commit has set them.
     - 48,801 cycles
   * - ce_commit forced to 1 while idle (select_ctrl)
     - It is read only outside the idle state, and every exit from idle
       reloads it.
     - 12,486 cycles
   * - pt_conj loaded in every state (select_ctrl)
     - It reaches the lanes only with the g write enable, which is set only
       in the cycle after the prefetch read.
     - 17,011 cycles
   * - val_lane_valid loaded during reset (select_ctrl)
     - A Schur result needs a scale operation, which is entered only in the
       cycle that reloads val_lane_valid, and the lanes' operations in
       flight are reset.
     - 3,767 cycles, reset sweep only

3 Figures
=========

The draw of run clean-3 (commit dcdca5a) gave the figures below.

.. code-block:: text

   all modules    29 of 30 caught (96.7%)
   control logic  15 of 20 caught (75.0%)
